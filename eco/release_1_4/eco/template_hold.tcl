# Release 1.4: the lane step's code 7 holds the lane's template, gain and
# trained flag. Made in metal on the routed release 1.3 database: for each
# lane, eight spare gates of one group decode the hold from step_active and
# gate the engine's terms of the macro write, the macro enable and the gain
# and trained load, each ahead of the gate where the stall enable joins.
# No cell is added, removed, moved or resized; only the touched nets are
# routed again.
#
#   n01   = nand2(step_active[0], step_active[1])
#   a01   = inv(n01)
#   nhold = nand2(a01, step_active[2])
#   bwh   = and2(write, nhold)            -> the write input of the A_WEN/A_REN gate
#   gwh   = mux2(S nhold, A1 gain_write, A0 tie low)
#                                         -> the gain_write input of the load gate
#   x     = xor2(write, bwh)              =  write & hold
#   enable term, engine_access inverted:  en = inv(nor2(term, x))  = term | x
#   enable term, engine_access direct:    en = nor2(inv(term), x)  = term & ~x
#                                         -> the engine input of the A_MEN gate

read_db $::env(ECO_START)
set_thread_count $::env(NUM_CORES)

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# each net's wiring as it was, to find the nets whose wires the router
# moves besides those that the edits touch
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return "" }
  set items {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend items [$wire getOpcode $i] [$wire getCoord $i]
  }
  return $items
}
foreach net [$block getNets] { set before([$net getName]) [wiring $net] }
set reports $::env(ECO_REPORTS)
set touched {}
set new_nets {}
set table {}

proc fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { fail "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} { fail "[$inst getName]/$pin is not connected" }
  return $net
}

# instance names keep the netlist's escapes: "u_engine.engine_access\[0\]..."
proc plain {name} { return [string map [list \\ ""] $name] }

proc master_of {inst} { return [[$inst getMaster] getName] }

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]
}

# the instance output that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# back through buffers and inverters to the first other cell:
# {instance parity}, parity 1 when the net is the complement of its output
proc trace_back {net} {
  set parity 0
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} { return [list "" $parity] }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} { return [list $inst $parity] }
    if {[string match sg13g2_inv_* [master_of $inst]]} { set parity [expr {!$parity}] }
    set net [pin_net $inst A]
  }
}

# the input of a gate whose net comes, through repeaters, from a register
# that matches the pattern: {pin net parity}
proc input_from {gate pattern} {
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    lassign [trace_back $net] source parity
    if {$source ne "" && [string match $pattern [plain [$source getName]]]} {
      lappend found [list [[$iterm getMTerm] getName] $net $parity]
    }
  }
  if {[llength $found] != 1} {
    fail "[$gate getName] ([master_of $gate]) has [llength $found] inputs from $pattern"
  }
  return [lindex $found 0]
}

# every register pin and macro pin that a gate's output reaches through
# combinational cells
proc sinks {gate} {
  set out {}
  set queue [list $gate]
  set seen [dict create]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set name [$cell getName]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend out "[plain $name]/[[$load getMTerm] getName]"
        } elseif {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue $cell
        }
      }
    }
  }
  return [lsort -unique $out]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The spare cells and their tie nets are dont_touch, which also bars
# connecting them: lifted for the edit and set again after it.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL" && $old ne ""} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $held { $object setDoNotTouch 1 }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name exists" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

# the lanes' gates in the release netlist
set lanes {}
foreach lane {0 1 2 3} {
  set prefix [expr {$lane == 3 ? "lane_3.u_lane_3" : "u_lane_$lane"}]
  set macro [find_inst $prefix.u_sram.u_macro]

  # macro enable: the gate where the engine's term meets the stall enable
  lassign [trace_back [pin_net $macro A_MEN]] enable_gate
  if {$enable_gate eq ""} { fail "lane $lane: no gate behind A_MEN" }
  lassign [input_from $enable_gate "u_engine.engine_access\\\[$lane\\\]*"] enable_pin enable_net enable_parity
  input_from $enable_gate "u_sample_input.stall_en_lane\\\[$lane\\\]*"
  # Synthesis may share the gate with the read-pending flag, whose next
  # value rr | (engine_access & ~write) the narrower engine term leaves as it
  # is; the equivalence check of the change proves it.
  set reach [sinks $enable_gate]
  set others [lsearch -all -inline -not -exact $reach "$prefix.u_sram.u_macro/A_MEN"]
  if {[llength $reach] == [llength $others]
      || ($others ne {} && $others ne [list "$prefix.read_pending\$_DFFE_PP0P_/D"])} {
    fail "lane $lane: the enable gate reaches $reach"
  }

  # macro write: the gate of engine_access and the template write
  lassign [trace_back [pin_net $macro A_WEN]] write_gate
  lassign [trace_back [pin_net $macro A_REN]] read_gate
  if {$write_gate eq "" || $write_gate ne $read_gate} { fail "lane $lane: A_WEN and A_REN come from different gates" }
  lassign [input_from $write_gate "u_engine.bcast_tpl_write*"] write_pin write_net write_parity
  input_from $write_gate "u_engine.engine_access\\\[$lane\\\]*"
  if {$write_parity != 0} { fail "lane $lane: the template write reaches [$write_gate getName] inverted" }
  set reach [sinks $write_gate]
  if {$reach ne [list "$prefix.u_sram.u_macro/A_REN" "$prefix.u_sram.u_macro/A_WEN"]} {
    fail "lane $lane: the write gate reaches $reach"
  }

  # gain and trained load: the gate of gain_write and the stall enable
  set trained [find_inst "$prefix.trained\$_DFFE_PP0P_"]
  set load_gate ""
  set or_gate [[driver [pin_net $trained D]] getInst]
  foreach iterm [$or_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [trace_back [$iterm getNet]] source
    if {$source ne "" && ![[$source getMaster] isSequential]} { set load_gate $source }
  }
  if {$load_gate eq ""} { fail "lane $lane: no load gate behind the trained flag" }
  lassign [input_from $load_gate "u_engine.gain_write\\\[$lane\\\]*"] gain_pin gain_net gain_parity
  input_from $load_gate "u_sample_input.stall_en_lane\\\[$lane\\\]*"
  if {$gain_parity != 0} { fail "lane $lane: gain_write reaches [$load_gate getName] inverted" }
  set reach [sinks $load_gate]
  foreach sink $reach {
    if {!([regexp {^(.*)\.(gain\[[0-9]+\]|trained)\$_DFFE_PP0P_/D$} $sink -> owner] && $owner eq $prefix)} {
      fail "lane $lane: the load gate reaches $sink"
    }
  }
  if {[llength $reach] != 11} { fail "lane $lane: the load gate reaches [llength $reach] registers, not 11" }

  set steps {}
  foreach bit {0 1 2} {
    lappend steps [find_inst "$prefix.step_active\\\[$bit\\\]\$_DFFE_PP0P_"]
  }
  dict set lanes $lane [dict create prefix $prefix macro $macro steps $steps \
    enable_gate $enable_gate enable_pin $enable_pin enable_net $enable_net enable_parity $enable_parity \
    write_gate $write_gate write_pin $write_pin write_net $write_net \
    load_gate $load_gate gain_pin $gain_pin gain_net $gain_net]
  puts [format "lane %d: enable %s (%s/%s, engine term %s), write %s (%s/%s), load %s (%s/%s)" $lane \
    [$enable_gate getName] [master_of $enable_gate] $enable_pin [expr {$enable_parity ? "inverted" : "direct"}] \
    [$write_gate getName] [master_of $write_gate] $write_pin [$load_gate getName] [master_of $load_gate] $gain_pin]
}

# The group of each lane: the assignment of four groups to the four lanes
# with the least wire, counted from the group to each register or gate that
# one of its new nets joins (three step registers, and the write, load and
# enable gates, each in and out).
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_mux2$} [$inst getName] -> group]} { lappend groups $group }
}
set groups [lsort -integer $groups]
foreach lane {0 1 2 3} {
  set info [dict get $lanes $lane]
  foreach group $groups {
    set anchor [find_inst spare_${group}_and2]
    set cost 0.0
    foreach step [dict get $info steps] { set cost [expr {$cost + [distance $anchor $step]}] }
    foreach gate {write_gate load_gate enable_gate} {
      set cost [expr {$cost + 2 * [distance $anchor [dict get $info $gate]]}]
    }
    set cost_of($lane,$group) $cost
  }
}
set best ""
set best_cost 0
foreach g0 $groups {
  foreach g1 $groups {
    if {$g1 == $g0} continue
    foreach g2 $groups {
      if {$g2 in [list $g0 $g1]} continue
      foreach g3 $groups {
        if {$g3 in [list $g0 $g1 $g2]} continue
        set cost [expr {$cost_of(0,$g0) + $cost_of(1,$g1) + $cost_of(2,$g2) + $cost_of(3,$g3)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $g0 $g1 $g2 $g3]
          set best_cost $cost
        }
      }
    }
  }
}
puts [format "groups by lane: %s (%.0f um of estimated wire)" $best $best_cost]

# the edits
foreach lane {0 1 2 3} {
  set info [dict get $lanes $lane]
  set group [lindex $best $lane]
  set g spare_$group
  foreach cell {nand2_0 nand2_1 and2 mux2 xor2 nor2_0 inv_0 inv_1} { set $cell [find_inst ${g}_$cell] }
  lassign [dict get $info steps] step_0 step_1 step_2
  set tag eco_hold_$lane

  set n01 [new_net ${tag}_n01]
  set a01 [new_net ${tag}_a01]
  set nhold [new_net ${tag}_nhold]
  set bwh [new_net ${tag}_write]
  set gwh [new_net ${tag}_gain_write]
  set x [new_net ${tag}_write_hold]
  set mid [new_net ${tag}_enable_mid]
  set en [new_net ${tag}_enable]

  reconnect $nand2_0 A [pin_net $step_0 Q]
  reconnect $nand2_0 B [pin_net $step_1 Q]
  reconnect $nand2_0 Y $n01
  reconnect $inv_0 A $n01
  reconnect $inv_0 Y $a01
  reconnect $nand2_1 A $a01
  reconnect $nand2_1 B [pin_net $step_2 Q]
  reconnect $nand2_1 Y $nhold

  set write_net [dict get $info write_net]
  reconnect $and2 A $write_net
  reconnect $and2 B $nhold
  reconnect $and2 X $bwh
  reconnect [dict get $info write_gate] [dict get $info write_pin] $bwh

  # A0 stays on its tie-low net
  reconnect $mux2 S $nhold
  reconnect $mux2 A1 [dict get $info gain_net]
  reconnect $mux2 X $gwh
  reconnect [dict get $info load_gate] [dict get $info gain_pin] $gwh

  reconnect $xor2 A $write_net
  reconnect $xor2 B $bwh
  reconnect $xor2 X $x
  set term [dict get $info enable_net]
  if {[dict get $info enable_parity]} {
    # the term is ~engine_access: it becomes term | (write & hold)
    reconnect $nor2_0 A $term
    reconnect $nor2_0 B $x
    reconnect $nor2_0 Y $mid
    reconnect $inv_1 A $mid
    reconnect $inv_1 Y $en
  } else {
    # the term is engine_access: it becomes term & ~(write & hold)
    reconnect $inv_1 A $term
    reconnect $inv_1 Y $mid
    reconnect $nor2_0 A $mid
    reconnect $nor2_0 B $x
    reconnect $nor2_0 Y $en
  }
  reconnect [dict get $info enable_gate] [dict get $info enable_pin] $en

  lappend table [list $lane $group [format "%.0f" $cost_of($lane,$group)] \
    [join [lmap cell {nand2_0 inv_0 nand2_1 and2 mux2 xor2 nor2_0 inv_1} {set _ ${g}_$cell}] " "]]
}

foreach row $table {
  lassign $row lane group cost cells
  puts "spare cells of lane $lane: group $group, $cost um estimated: $cells"
}

# wiring of the touched nets, from scratch
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
set file [open $reports/eco_nets.txt w]
foreach net $touched { puts $file [$net getName] }
close $file
puts "nets rewired: [llength $touched] ([llength $new_nets] new)"
puts "touched: [lmap net $touched {$net getName}]"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$net in $touched} continue
  if {![info exists before($name)] || $before($name) ne [wiring $net]} { lappend moved $name }
}
set file [open $reports/eco_nets_moved.txt w]
foreach name $moved { puts $file $name }
close $file
puts "nets rerouted: [expr {[llength $touched] + [llength $moved]}] ([llength $touched] touched by the edits, [llength $moved] moved by the router: $moved)"
write_db $::env(ECO_RESULT)
