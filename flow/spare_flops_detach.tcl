# spare flops off the clock before the tree
# The spare groups stand apart from the logic, so the tree builder would
# give each spare flop a long branch of its own and balance the whole tree
# to it. The flops are taken off clk here and joined to the nearest leaf of
# the built tree in flow/cts.tcl.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
  incr detached
}
puts "spare flops off the clock for the tree: $detached"
