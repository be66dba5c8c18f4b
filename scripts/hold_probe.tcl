set library_corners fast
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(HOLD_DESIGN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]

proc worst_hold {label} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "hold %s: worst %.4f ns, %s to %s" $label [get_property $path slack] $start $end]
  if {[info exists ::probe_end]} {
    puts [format "hold %s: %s %.4f ns" $label $::probe_end [get_property [get_pins $::probe_end] slack_min]]
  } else {
    set ::probe_end $end
  }
}

# as built
worst_hold "as built"
report_checks -path_delay min -format full_clock_expanded -digits 3

# spare flops taken off the clock
set spare_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  lappend spare_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "spare flops off the clock: [llength $spare_pins]"
worst_hold "spare flops off"
foreach pair $spare_pins {
  lassign $pair iterm net
  $iterm connect $net
}

# root delay chain bypassed: the tree's root buffer driven from the port's net
set root [$block findInst clkbuf_0_clk]
set root_input [$root findITerm A]
set chain_net [$root_input getNet]
set port_net [$block findNet clk]
$root_input disconnect
$root_input connect $port_net
puts "root buffer input moved from [$chain_net getName] to [$port_net getName]"
worst_hold "root chain bypassed"
