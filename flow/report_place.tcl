set library_corners slow
source $::env(FLOW_DIR)/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place_gp"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "stage $stage"

# setup at the slow corner
report_wns -digits 3
report_tns -digits 3
report_worst_slack -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3 -fields {fanout capacitance}

source scripts/report_stall_bcast.tcl
