# spare flops onto a nearby clk leaf
# A leaf is a net of the tree that drives registers of clk, with room under
# the kit's fanout limit of 8. A free-running leaf within 100 um is taken
# first, so that a later change can use the flop for a register that loads
# in any cycle; otherwise the nearest leaf behind a clock gate.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set free_reach [expr {100 * $units}]

# the port a clock net comes from, and the clock gate on the way if any
proc spare_clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      if {$gate eq ""} { set gate [$driver getName] }
      set input [$driver findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set input [$driver findITerm A]
    } else {
      return {}
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
  }
  if {$driver eq "" || $registers == 0 || $sinks >= 8} continue
  lassign [spare_clock_source $net] port gate
  if {$port ne "clk"} continue
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y $sinks $gate]
}

proc spare_nearest_leaf {leaves x y free_only} {
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net leaf_x leaf_y sinks gate
    if {$sinks >= 8 || ($free_only && $gate ne "")} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set attached 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lassign [spare_nearest_leaf $leaves $x $y 1] best distance
  if {$best < 0 || $distance > $free_reach} {
    lassign [spare_nearest_leaf $leaves $x $y 0] best distance
  }
  if {$best < 0} {
    error "spare flops: no clk leaf with room for [$inst getName]"
  }
  lassign [lindex $leaves $best] net leaf_x leaf_y sinks gate
  [$inst findITerm CLK] connect $net
  lset leaves $best 3 [expr {$sinks + 1}]
  incr attached
  puts [format "spare flop %s on %s, %.1f um from its buffer, %s" [$inst getName] [$net getName] \
    [expr {double($distance) / $units}] [expr {$gate eq "" ? "free-running" : "behind $gate"}]]
}
puts "spare flops on clk leaves: $attached"
