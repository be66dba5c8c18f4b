set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

puts [format "worst setup %s %.3f ns" $corner [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "worst hold %s %.3f ns" $corner [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
