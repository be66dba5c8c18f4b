set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(NETS_DESIGN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(NETS_SPEF)
set block [ord::get_db_block]

# worst slack of the paths through a net, and the endpoint of that path
proc worst_through {net delay} {
  set worst ""
  set endpoint ""
  foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

proc slack_text {slack} {
  if {$slack eq ""} { return "none" }
  return [format %.3f $slack]
}

# routed length by layer from the odb wire; a segment's box runs half its
# width past each end, so its length is the long side less the short one
proc wire_layers {net} {
  set lengths {}
  set vias 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set box [$shape getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    dict incr lengths $layer [expr {max($width, $height) - min($width, $height)}]
  }
  return [list $lengths $vias]
}

set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]

set names {}
set list [open $::env(NETS_LIST)]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} { lappend names $name }
}
close $list

set failures 0
set worst_setup ""
set worst_hold ""
set worst_slew_share 0.0
set worst_cap_share 0.0
foreach name $names {
  set db_net [$block findNet $name]
  set net [get_nets -quiet $name]
  if {$db_net eq "NULL" || ![llength $net]} {
    puts "missing $name"
    incr failures
    continue
  }
  if {[$db_net getWire] eq "NULL"} {
    puts "unrouted $name"
    incr failures
    continue
  }

  # setup and hold through the net
  lassign [worst_through $net max] setup setup_end
  lassign [worst_through $net min] hold hold_end
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }

  # worst slew and the driver's capacitance against their limits, from the
  # timer's check of the net
  sta::with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -net $net -verbose -digits 4
  }
  set slew ""
  set slew_limit ""
  set capacitance ""
  set cap_limit ""
  regexp {max slew\s+(\S+)\s+slew\s+(\S+)} $limits -> slew_limit slew
  regexp {max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $limits -> cap_limit capacitance
  if {$capacitance eq ""} { set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}] }

  lassign [wire_layers $db_net] lengths vias
  set total 0.0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set microns [expr {double([dict get $lengths $layer]) / $dbu}]
    set total [expr {$total + $microns}]
    lappend layers [format "%s %.1f" $layer $microns]
  }

  puts [format "net %s %s setup %s ns to %s, hold %s ns to %s, slew %s of %s ns, capacitance %.4f of %s pF, length %.1f um (%s), %d vias" \
    $name $corner [slack_text $setup] [expr {$setup_end eq "" ? "-" : $setup_end}] [slack_text $hold] \
    [expr {$hold_end eq "" ? "-" : $hold_end}] [expr {$slew eq "" ? "none" : $slew}] \
    [expr {$slew_limit eq "" ? "none" : $slew_limit}] $capacitance [expr {$cap_limit eq "" ? "none" : $cap_limit}] \
    $total [join $layers ", "] $vias]

  set problems {}
  if {$setup ne "" && $setup < 0} { lappend problems "setup" }
  if {$hold ne "" && $hold < 0} { lappend problems "hold" }
  if {$slew_limit ne "" && $slew ne ""} {
    if {$slew > $slew_limit} { lappend problems "slew" }
    set worst_slew_share [expr {max($worst_slew_share, $slew / $slew_limit)}]
  }
  if {$cap_limit ne ""} {
    if {$capacitance > $cap_limit} { lappend problems "capacitance" }
    set worst_cap_share [expr {max($worst_cap_share, $capacitance / $cap_limit)}]
  }
  if {[llength $problems]} {
    puts "violated $name $corner: [join $problems {, }]"
    incr failures
  }
}

puts [format "eco nets %s: %d listed, worst setup %s ns, worst hold %s ns, slew up to %.0f%% and capacitance up to %.0f%% of their limits, %d failed" \
  $corner [llength $names] [slack_text $worst_setup] [slack_text $worst_hold] [expr {100 * $worst_slew_share}] \
  [expr {100 * $worst_cap_share}] $failures]
if {![llength $names] || $failures} { exit 1 }
