# clock root delay
# The tree is built shallow for power, and the clock port then drives a
# short chain of cells ahead of its root, so that the mean insertion delay
# at clk stays where the chip's clock balance expects it.
if {[info exists ::env(CLOCK_ROOT_DELAY_CELLS)] && [llength $::env(CLOCK_ROOT_DELAY_CELLS)]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
  set core [$block getCoreArea]
  set x [expr {max($pin_x, [$core xMin] / double($units)) + 2}]
  set y [expr {min(max($pin_y, [$core yMin] / double($units) + 2), [$core yMax] / double($units) - 8)}]
  set net clk
  foreach cell $::env(CLOCK_ROOT_DELAY_CELLS) {
    set inst [insert_buffer -buffer_cell $cell -net $net -buffer_name clk_root_delay -net_name clk_root_delay \
      -location [list $x $y]]
    set net [[[$inst findITerm X] getNet] getName]
    set x [expr {$x + 4}]
  }
  puts "clock root delay: [llength $::env(CLOCK_ROOT_DELAY_CELLS)] cells ahead of the tree"
}
