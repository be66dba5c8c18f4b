set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set clock_tree_built 1
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]

# worst path of each capture group, setup and hold
proc worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} {
    puts [format "capture %s %s %s none" $label $delay $::corner]
    return
  }
  set path [lindex $paths 0]
  puts [format "capture %s %s %s %.3f ns, %s to %s" $label $delay $::corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set gate_enables [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*lgcp*"] -filter "direction == input && name != CLK"]
foreach delay {max min} {
  worst scan_en_to_scan_inputs $delay -from [get_ports scan_en] -to [get_pins -hierarchical */SCE]
  worst scan_en_to_gate_enables $delay -from [get_ports scan_en] -to $gate_enables
  worst gate_enables $delay -to $gate_enables
  worst mains_zc $delay -from [get_ports mains_zc]
  worst resets $delay -from [get_ports {rst_n ring_rst_n}]
  worst main_to_ring $delay -from [get_clocks clk] -to [get_clocks ring_clk]
  worst ring_to_main $delay -from [get_clocks ring_clk] -to [get_clocks clk]
}
