set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl

set design $::env(SKEW_DESIGN)
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

# The arrival of each clock pin is taken midway between its early and late
# values, so that the equal OCV derates of func.sdc cancel and only the tree
# itself is measured.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach {option edge} {-rise_clock rise -fall_clock fall} {
    foreach pin [all_registers $option $clock -clock_pins] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} {
        lappend ::unjudged($clock) [get_full_name $pin]
        continue
      }
      lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

# the clock gate between clk and a spare flop, if any
proc spare_clock_gate {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  set net [$net getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# a spare flop's leaf net, its driver and the distance to it
proc spare_leaf {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "none" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / [$block getDbUnitsPerMicron]}]
      return [format "%s from %s, %.1f um" [$net getName] [[$iterm getInst] getName] $distance]
    }
  }
  return "[$net getName], no driver"
}

# pins that no clock reaches
# The ring's registers belong to ring_clk, every other register and SRAM
# clock pin to clk, so a pin that neither clock reaches counts against the
# clock it should have had.
array set unjudged {clk {} ring_clk {}}
array set clocked {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set clocked([get_full_name $pin]) 1
  }
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[info exists clocked($name)]} continue
  if {[string match u_config_ring.* $name]} {
    lappend unjudged(ring_clk) $name
  } else {
    lappend unjudged(clk) $name
  }
}

set status 0
foreach clock {clk ring_clk} {
  set arrivals [clock_arrivals $clock]
  set missing [lsort -unique $unjudged($clock)]
  foreach name $missing {
    puts [format "%s no clock arrival %s %s" $clock $corner $name]
  }
  puts [format "%s unjudged %s %d" $clock $corner [llength $missing]]
  if {[llength $missing]} {
    puts [format "%s has %d clock pins with no clock arrival at %s" $clock [llength $missing] $corner]
    set status 1
  }
  if {![llength $arrivals]} {
    puts "$clock has no clocked register or SRAM"
    set status 1
    continue
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  puts [format "%s mean arrival %s %.3f ns" $clock $corner $mean]

  # insertion delay against the released tree
  # The top balances its clock to the block's mean arrival and holds its
  # zero minimum output budgets on it, so a reworked tree must keep it.
  if {$clock eq "clk" && [info exists ::env(INSERTION_REFERENCE_NS)] && $::env(INSERTION_REFERENCE_NS) ne ""} {
    set shift [expr {$mean - $::env(INSERTION_REFERENCE_NS)}]
    puts [format "clk mean arrival shift %s %+.3f ns against %.3f ns" $corner $shift $::env(INSERTION_REFERENCE_NS)]
    if {abs($shift) > $::env(INSERTION_TOLERANCE_NS)} {
      puts [format "clk mean arrival %s moved by more than %.3f ns" $corner $::env(INSERTION_TOLERANCE_NS)]
      set status 1
    }
  }

  # spare flops
  # A spare flop must hang on a free-running branch of clk and arrive within
  # the spread of the functional flip-flops, never as the latest sink, so
  # that a metal-only change can use it in any unit without a new hold or
  # skew limit.
  if {$clock eq "clk"} {
    set functional {}
    foreach arrival $arrivals {
      lassign $arrival time pin
      if {[string match spare_*_flop/* $pin]} continue
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
      lappend functional $time
    }
    if {![llength $functional]} {
      puts "clk has no functional flip-flop at $corner"
      set status 1
      set functional {0 0}
    }
    set first [tcl::mathfunc::min {*}$functional]
    set last [tcl::mathfunc::max {*}$functional]
    puts [format "clk functional flops %s %d, %.3f to %.3f ns" $corner [llength $functional] $first $last]
    set spares 0
    set outside 0
    foreach arrival $arrivals {
      lassign $arrival time pin
      if {![regexp {^(spare_[0-9]+_flop)/CLK$} $pin -> name]} continue
      incr spares
      set gate [spare_clock_gate $name]
      puts [format "clk spare %s %s %.3f ns, %+.3f ns against the mean, %+.3f ns against the latest flop, leaf %s, %s" \
        $name $corner $time [expr {$time - $mean}] [expr {$time - $last}] [spare_leaf $name] \
        [expr {$gate eq "" ? "free-running" : "behind $gate"}]]
      if {$gate ne ""} {
        puts [format "clk spare %s is behind the clock gate %s" $name $gate]
        set status 1
      }
      if {$time < $first || $time > $last} {
        puts [format "clk spare %s %s outside the functional flops, %.3f ns not within %.3f to %.3f ns" $name $corner $time $first $last]
        incr outside
        set status 1
      }
    }
    puts [format "clk spares %s %d, %d outside the functional flops" $corner $spares $outside]
    if {[regexp {^spare_[0-9]+_flop/} [lindex $arrivals end 1]]} {
      puts [format "clk latest sink %s is a spare flop" $corner]
      set status 1
    }
  }

  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s sinks %s %d" $clock $corner [llength $arrivals]]
  puts [format "%s earliest %s %.3f ns %s" $clock $corner $earliest $earliest_pin]
  puts [format "%s latest %s %.3f ns %s" $clock $corner $latest $latest_pin]
  puts [format "%s skew %s %.3f ns" $clock $corner $skew]
  if {$clock eq "clk" && $skew > $::env(SKEW_LIMIT_NS)} {
    puts [format "clk skew %s exceeds %.3f ns" $corner $::env(SKEW_LIMIT_NS)]
    set status 1
  }
}
exit $status
