# spare flop leaves
# The spare flops are sinks of the clk tree like any register, but they
# stand apart from the logic, so the tree builder hangs them on a free
# leaf up to a few hundred microns away. A spare whose leaf buffer is far
# gets a buffer of its own. Below the leaf that buffer made the spares the
# latest sinks of clk, so it is tried on the nearest free-running nets of
# the tree, leaves and the nets that feed them, and stays on the one that
# brings the spare closest to the middle of the functional flops' arrivals. It
# stands by that net's nearest pin and drives the long wire itself, so
# that the tree's own nets keep their length.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spare_leaf_reach [expr {$::env(SPARE_LEAF_REACH) * $units}]
set fanout_limit 8
set tried_nets 8

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# a clock net reached from the clk port through buffers alone
proc free_running {net} {
  while {![llength [$net getBTerms]]} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

proc spare_arrival {name} {
  estimate_parasitics -placement
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}

# middle of the functional flops' arrivals, the aim for every spare
# The placement's estimate puts a far spare about 40 ps later against the
# flops than the routed block does, so the aim is the middle of the
# estimated arrivals, about 20 ps after their mean, which comes out near the
# middle once routed.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set total 0.0
set count 0
set first 1e30
set last -1e30
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $cell]} continue
  set inst [$block findInst $cell]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} continue
  set total [expr {$total + $arrival}]
  set first [expr {min($first, $arrival)}]
  set last [expr {max($last, $arrival)}]
  incr count
}
if {!$count} { error "spare flops: no timed functional flop of clk" }
set aim [expr {($first + $last) / 2}]
puts [format "spare flops: functional flops' arrivals %.3f to %.3f ns, mean %.3f ns over %d flops" $first $last \
  [expr {$total / $count}] $count]

# free-running buffered nets of clk, which a spare's buffer may join
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match spare_* [$net getName]]} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  if {[free_running $net]} { lappend feeds $net }
}
if {![llength $feeds]} { error "spare flops: no free-running net of clk" }

foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  set driver [clock_driver $net]
  if {$driver eq ""} { error "spare flops: $name has no clock driver" }
  if {![free_running $net]} { error "spare flops: $name is not on a free-running branch of clk" }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $spare_leaf_reach} {
    puts [format "spare flop %s on %s, %.1f um from its buffer, %+.3f ns against the aim" $name [$net getName] \
      [expr {double($distance) / $units}] [expr {[spare_arrival $name] - $aim}]]
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(SPARE_LEAF_CELL) -net [$net getName] \
    -load_pins [list "$name/CLK"] -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 3.78}]] \
    -buffer_name ${name}_clock -net_name ${name}_clock]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  set input [$buffer findITerm A]

  # nearest nets with room for one more load, by their nearest pin
  set candidates {}
  foreach feed $feeds {
    if {[llength [$feed getITerms]] - 1 >= $fanout_limit && $feed ne $net} continue
    set nearest 1e18
    foreach iterm [$feed getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$gap < $nearest} {
        set nearest $gap
        set spot [list $pin_x [expr {$pin_y + round(3.78 * $units)}]]
      }
    }
    lappend candidates [list $nearest $feed $spot]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tried_nets - 1}]] {
    lassign $candidate nearest feed spot
    $input disconnect
    $input connect $feed
    $buffer setLocation {*}$spot
    set miss [expr {[spare_arrival $name] - $aim}]
    if {$best eq "" || abs($miss) < abs([lindex $best 0])} { set best [list $miss $feed $nearest $spot] }
  }
  lassign $best miss feed nearest spot
  $input disconnect
  $input connect $feed
  $buffer setLocation {*}$spot

  # a leaf left to the spare alone goes
  if {$feed ne $net && [llength [$net getITerms]] == 1} {
    puts "spare flops: removed the leaf [$driver getName], which drove $name alone"
    set feeds [lsearch -all -inline -exact -not $feeds $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts [format "spare flop %s on its own buffer %s, fed by %s %.1f um away, %+.3f ns against the aim" $name \
    [$buffer getName] [$feed getName] [expr {double($nearest) / $units}] $miss]
}
estimate_parasitics -placement
