source $::env(FLOW_DIR)/clock_root_delay.tcl
source $::env(FLOW_DIR)/spare_flops_leaf.tcl

# port budgets count from the mean clock arrival at the registers once the
# tree is built, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# port buffers
# Buffer removal in the repair below can take out the buffer in front of a
# port (scan_in[7] lost its own once the spare cells moved the placement),
# so they are dont_touch through it and free again for the second pass.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend port_buffers $inst
    }
  }
}
foreach inst $port_buffers { $inst setDoNotTouch 1 }
repair_timing_helper
foreach inst $port_buffers { $inst setDoNotTouch 0 }

# scan mode reset paths
# With scan_mode high the reset pins bypass their synchronizers and reach
# the ring's load enable, which fans out to every ring and image register.
# Only the shift mode times that path, against the 10 ns bound of an
# asynchronous input, and the func repair above may leave it a long buffer
# chain. A second repair with scan_mode high sees the func paths and these
# together, and the func case is set again afterwards. Buffer removal
# stays off, because it takes out the buffers in front of the ports.
set_case_analysis 1 [get_ports scan_mode]
repair_timing_helper -skip_buffer_removal
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
check_placement -verbose
