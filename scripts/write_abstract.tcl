set library_corners slow
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

write_abstract_lef $::env(HANDOFF_DIR)/noise_mitigation.lef

# netlist with supplies and every physical cell, for the chip's LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/noise_mitigation_pg.v
