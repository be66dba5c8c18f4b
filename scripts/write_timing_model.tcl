# One corner a session, because with both loaded the fast view takes the slow
# clock-to-output. The SDC has no set_driving_cell, because the model would
# count the driver of the clock port into every arc.
set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_DIR)/noise_mitigation_$corner.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name noise_mitigation_$corner \
  $::env(HANDOFF_DIR)/noise_mitigation_$corner.lib
