source $::env(FLOW_DIR)/pin_cells.tcl

# spare cells, whose flops the scan stitch takes into the clk chains
source $::env(FLOW_DIR)/spare_cells.tcl

# scan chains stitched by location after global placement
if {$::env(SCAN_INSERT) && [file exists $::env(FLOW_DIR)/scan_stitch.tcl]} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
}

source $::env(FLOW_DIR)/port_buffers.tcl
