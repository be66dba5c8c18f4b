# clock root delay
# The tree is built shallow for power, and the clock port then drives a
# short chain of cells ahead of its root, so that the mean insertion delay
# at clk stays where the chip's clock balance expects it.
if {[info exists ::env(CLOCK_ROOT_DELAY_CELLS)] && [llength $::env(CLOCK_ROOT_DELAY_CELLS)]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # The chain stands beside the tree's root buffer, so the port still drives
  # the long wire to it and each delay cell drives a short one.
  set loads [lmap iterm [[$block findNet clk] getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} {
    error "clock root delay: clk drives [llength $loads] cells, expected the tree's root buffer alone"
  }
  lassign [[lindex $loads 0] getLocation] root_x root_y
  set x [expr {double($root_x) / $units - 4 * [llength $::env(CLOCK_ROOT_DELAY_CELLS)]}]
  set y [expr {double($root_y) / $units}]
  set net clk
  foreach cell $::env(CLOCK_ROOT_DELAY_CELLS) {
    set inst [insert_buffer -buffer_cell $cell -net $net -buffer_name clk_root_delay -net_name clk_root_delay \
      -location [list $x $y]]
    set net [[[$inst findITerm X] getNet] getName]
    set x [expr {$x + 4}]
  }
  puts "clock root delay: [llength $::env(CLOCK_ROOT_DELAY_CELLS)] cells ahead of [[lindex $loads 0] getName]"
}
