source $::env(ECO_EDITS)
read_db $::env(ECO_START)
set_thread_count $::env(NUM_CORES)

# the router keeps every wire but those of the nets that the edits touch
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set xor_master [$db findMaster sg13g2_xor2_1]
set xor_width [$xor_master getWidth]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set touched {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    puts "ECO FAIL: no instance $name"
    exit 1
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    puts "ECO FAIL: [$inst getName]/$pin is not connected"
    exit 1
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tie nets and their loads
set tie_nets {0 {} 1 {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set level [expr {$master eq "sg13g2_tiehi"}]
  set output [$inst findITerm [expr {$level ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  dict lappend tie_nets $level [list $net {*}[center $inst]]
  set tie_loads([$net getName]) [expr {[llength [$net getITerms]] - 1}]
}
puts "tie nets: [llength [dict get $tie_nets 0]] low, [llength [dict get $tie_nets 1]] high"

# The nearest tie net of the level whose fanout stays within the
# library's limit of 8 takes the input.
proc tie_input {inst pin level} {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach entry [dict get $::tie_nets $level] {
    lassign $entry net tie_x tie_y
    if {$::tie_loads([$net getName]) >= 8} {
      continue
    }
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "ECO FAIL: no tie net of level $level with room"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  incr ::tie_loads([$best getName])
  lappend ::touched $old $best
  puts [format "  %s/%s: %s -> %s (tie-%s, %.1f um away)" [$inst getName] $pin [$old getName] [$best getName] \
    [expr {$level ? "high" : "low"}] [expr {double($best_distance) / $::units}]]
}

# filler runs by row, left to right
set fillers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [dict keys $fillers] {
  dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}

# The new cell goes into the nearest run of fillers that is wide enough;
# the fillers under it are removed and the rest of the run is filled again.
proc make_room {x y} {
  set best ""
  set best_distance 0
  dict for {row_y row} $::fillers {
    if {abs($row_y - $y) > 60 * $::units} {
      continue
    }
    set start 0
    while {$start < [llength $row]} {
      set run_x [lindex $row $start 0]
      set end $start
      set width [lindex $row $start 1]
      while {$width < $::xor_width && $end + 1 < [llength $row]
             && [lindex $row [expr {$end + 1}] 0] == $run_x + $width} {
        incr end
        incr width [lindex $row $end 1]
      }
      if {$width >= $::xor_width} {
        set distance [expr {abs($run_x + $::xor_width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $row_y $start $end $run_x $width]
          set best_distance $distance
        }
      }
      incr start
    }
  }
  if {$best eq ""} {
    puts "ECO FAIL: no free space near $x $y"
    exit 1
  }
  lassign $best row_y start end run_x width
  set row [dict get $::fillers $row_y]
  set orient [[lindex $row $start 2] getOrient]
  foreach entry [lrange $row $start $end] {
    set inst [lindex $entry 2]
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict set ::fillers $row_y [lreplace $row $start $end]

  # refill what the new cell leaves of the run
  set refill_x [expr {$run_x + $::xor_width}]
  set left [expr {$width - $::xor_width}]
  while {$left > 0} {
    set master [expr {$left >= 960 ? "sg13g2_fill_2" : "sg13g2_fill_1"}]
    set fill [odb::dbInst_create $::block [$::db findMaster $master] "eco_fill_[llength $::added]"]
    $fill setOrient $orient
    $fill setLocation $refill_x $row_y
    $fill setPlacementStatus PLACED
    lappend ::added [$fill getName]
    set fill_width [[$fill getMaster] getWidth]
    incr refill_x $fill_width
    incr left -$fill_width
  }
  return [list $run_x $row_y $orient]
}

set removed {}
set added {}

# edits by counter
foreach edit $counter_edits {
  lassign $edit counter register top_net saturation_gate saturation_pin saturation_level top_gate top_pin top_level
  puts "$counter"
  tie_input [find_inst $saturation_gate] $saturation_pin $saturation_level
  if {$top_gate eq ""} {
    continue
  }

  # bit 7 becomes its carry xor its own value
  set gate [find_inst $top_gate]
  set flop [find_inst $register]
  tie_input $gate $top_pin $top_level
  foreach mterm [[$gate getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set carry [pin_net $gate [$mterm getName]]
    }
  }
  set bit [$block findNet $top_net]
  lassign [center $gate] gate_x gate_y
  lassign [center $flop] flop_x flop_y
  lassign [make_room [expr {($gate_x + $flop_x) / 2}] [expr {($gate_y + $flop_y) / 2}]] x y orient
  set name "eco_wrap_[llength $added]"
  set xor [odb::dbInst_create $block $xor_master $name]
  $xor setOrient $orient
  $xor setLocation $x $y
  $xor setPlacementStatus PLACED
  lappend added $name
  set next [odb::dbNet_create $block "${name}_next"]
  set d [$flop findITerm D]
  $d disconnect
  $d connect $next
  [$xor findITerm A] connect $carry
  [$xor findITerm B] connect $bit
  [$xor findITerm X] connect $next
  [$xor findITerm VDD] connect $vdd
  [$xor findITerm VSS] connect $vss
  lappend touched $carry $bit $next
  puts [format "  new %s at %.2f %.2f: %s xor %s -> %s/D" $name [expr {double($x) / $units}] [expr {double($y) / $units}] \
    [$carry getName] [$bit getName] $register]
}

puts "cells added: [llength $added] ([llength [lsearch -all $added eco_wrap_*]] xor2, the rest fillers)"
puts "cells removed: [llength $removed] fillers"
puts "removed: $removed"

# wiring of the touched nets, from scratch
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rewired: [llength $touched]"
puts "touched: [lmap net $touched {$net getName}]"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
write_db $::env(ECO_RESULT)
