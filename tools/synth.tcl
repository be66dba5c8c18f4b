lassign $argv out_dir by_unit
set by_unit [expr {$by_unit eq "units"}]
file mkdir $out_dir

# slow corner first, the SRAMs' views last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology
read_lef -tech $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/${macro}.lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_thread_count $::env(NUM_CORES)

# registers pair with the RTL by name and stored value; the stall enable
# copies are equal registers and must stay apart
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# unit report: the same design with each unit kept as a module
if {$by_unit} {
  set_keep_hierarchy -ports {sample_input mains_tracker template_lane cancel_sum capture_buffer update_engine whitener config_ring config_regs}
}

read_rtl -top noise_mitigation -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

if {$by_unit} {
  synthesize
  report_cell_usage > $out_dir/units.txt
  exit 0
}

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/noise_mitigation.v
