# spare flop leaves
# The spare flops are sinks of the clk tree like any register, but they
# stand apart from the logic, so the tree builder hangs them on a free
# leaf up to a few hundred microns away. A spare whose leaf buffer is far
# gets a buffer of its own beside it, so that its clock pin sees a short
# wire and it arrives with the leaves around it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spare_leaf_reach [expr {$::env(SPARE_LEAF_REACH) * $units}]

foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "spare flops: [$inst getName] has no clock driver" }
  if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
    error "spare flops: [$inst getName] is behind the clock gate [$driver getName]"
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $spare_leaf_reach} {
    puts [format "spare flop %s on %s, %.1f um from its buffer" [$inst getName] [$net getName] [expr {double($distance) / $units}]]
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(SPARE_LEAF_CELL) -net [$net getName] \
    -load_pins [list "[$inst getName]/CLK"] -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 3.78}]] \
    -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock]
  set leaf [[$buffer findITerm X] getNet]
  $leaf setSigType CLOCK
  puts [format "spare flop %s on its own leaf %s, buffer %s %.1f um from %s" [$inst getName] [$leaf getName] \
    [$buffer getName] [expr {double($distance) / $units}] [$driver getName]]
}
