set library_corners slow
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

write_abstract_lef $::env(HANDOFF_DIR)/noise_mitigation.lef

# netlist with supplies and every physical cell, for the chip's LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/noise_mitigation_pg.v

# func constraints as they apply to the routed block, with port budgets
# referred to its own clock tree and every sourced file resolved
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/noise_mitigation.sdc
