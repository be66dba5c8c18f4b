set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl
source $::env(ECO_EDITS)
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# worst slack into each counter, and into its top bit alone
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach edit $counter_edits {
  lassign $edit counter register
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $counter]\\\[*\\\]\$*/D"]
  set top [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
  puts [format "%s %s all bits %.3f ns, bit 7 %.3f ns" $corner $counter \
    [expr {[get_property [lindex [find_timing_paths -to $pins -path_delay $delay] 0] slack]}] \
    [expr {[get_property [lindex [find_timing_paths -to $top -path_delay $delay] 0] slack]}]]
}
