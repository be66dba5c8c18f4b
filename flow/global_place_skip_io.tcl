# pins are fixed by the floorplan, so this stage places nothing; the slot
# is kept for scan steps that need a first placement
if {$::env(SCAN_INSERT) && [file exists $::env(FLOW_DIR)/scan_skip_io.tcl]} {
  source $::env(FLOW_DIR)/scan_skip_io.tcl
}
