# both corners, or the one named in CORNER
if {[info exists ::env(CORNER)]} {
  set library_corners $::env(CORNER)
} else {
  set library_corners {slow fast}
}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $library_corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/noise_mitigation_$corner.spef
}

# each port budget is referred to the register nearest the mean clock
# arrival at the corners loaded, as in the sign-off run
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC)
