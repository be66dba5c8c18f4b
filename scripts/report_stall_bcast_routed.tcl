set library_corners slow
source $::env(FLOW_DIR)/libraries.tcl

set design $::env(STALL_DESIGN)
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
read_spef $::env(STALL_SPEF)

# port budgets count from the tree's mean clock arrival, as at sign-off
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source scripts/report_stall_bcast.tcl
if {$stall_slack < 0 || $bcast_slack < 0 || $lane_slack < 0 || ($gate_slack ne "" && $gate_slack < 0)
    || $tag_slack < 0 || $tag_enable_slack < 0 || $stage_gate_slack < 0} {
  puts "setup violated on the stall enable or the broadcast"
  exit 1
}
