# spare flop leaves
# The spare flops are sinks of the clk tree like any register, but they
# stand apart from the logic, so the tree builder hangs them on a free
# leaf up to a few hundred microns away. A spare whose leaf buffer is far
# gets a buffer of its own. Below the leaf that buffer made the spares the
# latest sinks of clk, so it is tried on the nearest free-running nets of
# the tree and the nets a level above and below them, in several sizes,
# beside each net's nearest pin, and is kept where the estimate brings the
# spare near the middle of the functional flops' arrivals. It drives the
# long wire itself, so that the tree's own nets keep their length.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spare_leaf_reach [expr {$::env(SPARE_LEAF_REACH) * $units}]
set fanout_limit 8
set db [ord::get_db]
set spare_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set spare_tolerance 0.025
set spare_wire_lag 0.00022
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
# The placement's estimate puts a spare later against the flops than the
# routed block does, by more the longer the wire from the spare's own
# buffer: on the release 1.5 layout with the reach rule, against the
# functional flops' middle, about 20 ps for the spares on their leaves and
# 50 to 100 ps for those 220 to 280 um from their buffers. The aim is
# therefore the middle of the estimated arrivals plus 20 ps, and a spare
# with its own buffer aims 0.22 ps later for each micron of that wire, so
# that it comes out near the routed middle. The tolerance is kept below the
# scatter of that rule's fit (about 25 ps), since the fast corner, which
# the estimate does not see, leaves the spares about two thirds as much
# room as the slow one.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set total 0.0
set count 0
set first 1e30
set last -1e30
set slew 0.0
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
  set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  incr count
}
if {!$count} { error "spare flops: no timed functional flop of clk" }
set aim [expr {($first + $last) / 2 + 0.020}]
set slew_limit $slew
puts [format "spare flops: functional flops' arrivals %.3f to %.3f ns, mean %.3f ns over %d flops, clock slew up to %.3f ns, aim %.3f ns" \
  $first $last [expr {$total / $count}] $count $slew $aim]

# free-running buffered nets of clk, which a spare's buffer may join
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match spare_* [$net getName]]} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  if {[free_running $net]} { lappend feeds $net }
}
if {![llength $feeds]} { error "spare flops: no free-running net of clk" }

# each far spare gets its buffer on its own leaf first
set spares {}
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
  lappend spares [list $name $buffer $net $driver $x $y]
}

# every choice of each spare: the nearest nets with room for one more
# load, by their nearest pin, and the nets a level above and below them,
# with each buffer size whose clock slew is no worse than the flops'
set choices {}
foreach spare $spares {
  lassign $spare name buffer net driver x y
  set input [$buffer findITerm A]
  set reach {}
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
    dict set reach $feed [list $nearest $spot]
  }
  set tried {}
  foreach feed [lrange [lsort -real -index 1 [lmap {feed entry} $reach { list $feed [lindex $entry 0] }]] 0 [expr {$tried_nets - 1}]] {
    set feed [lindex $feed 0]
    set family [list $feed [[[clock_driver $feed] findITerm A] getNet]]
    foreach iterm [$feed getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} { lappend family [$output getNet] }
    }
    foreach member $family {
      if {[dict exists $reach $member] && $member ni $tried} { lappend tried $member }
    }
  }
  set results {}
  foreach feed $tried {
    lassign [dict get $reach $feed] nearest spot
    $input disconnect
    $input connect $feed
    $buffer setLocation {*}$spot
    foreach cell $spare_leaf_cells {
      $buffer swapMaster [$db findMaster $cell]
      set miss [expr {[spare_arrival $name] - $aim - $spare_wire_lag * double($nearest) / $units}]
      if {[get_property [get_pins $name/CLK] slew_max_rise] <= $slew_limit} {
        lappend results [list $miss $feed $nearest $spot $cell]
      }
    }
  }
  $input disconnect
  $input connect $net
  $buffer swapMaster [$db findMaster $::env(SPARE_LEAF_CELL)]
  if {![llength $results]} { error "spare flops: no feed for $name within the flops' clock slew" }
  set fitting {}
  set closest 1e18
  foreach result $results {
    if {abs([lindex $result 0]) > $spare_tolerance} continue
    lappend fitting [lindex $result 1]
    set closest [expr {min($closest, [lindex $result 2])}]
  }
  lappend choices [list [llength [lsort -unique $fitting]] $closest $spare $results]
}

set removed {}

# The spares with the fewest nets within the tolerance of the aim pick
# first, the nearer one first where two have as many, each the nearest
# such net that still has room, so that a far spare does not take the last
# load of a net that a near one needs.
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $choices]] {
  lassign $entry fitting closest spare results
  lassign $spare name buffer net driver x y
  set input [$buffer findITerm A]
  set open {}
  foreach result $results {
    set feed [lindex $result 1]
    if {$feed in $removed} continue
    if {$feed eq $net || [llength [$feed getITerms]] - 1 < $fanout_limit} { lappend open $result }
  }
  if {![llength $open]} { error "spare flops: no feed with room left for $name" }
  set best ""
  foreach result [lsort -real -index 2 $open] {
    if {abs([lindex $result 0]) <= $spare_tolerance} {
      set best $result
      break
    }
  }
  if {$best eq ""} {
    set best [lrange [lindex [lsort -real -index 0 [lmap result $open { list [expr {abs([lindex $result 0])}] {*}$result }]] 0] 1 end]
  }
  lassign $best miss feed nearest spot cell
  $input disconnect
  $input connect $feed
  $buffer setLocation {*}$spot
  $buffer swapMaster [$db findMaster $cell]

  # a leaf left to the spare alone goes
  if {$feed ne $net && [llength [$net getITerms]] == 1} {
    puts "spare flops: removed the leaf [$driver getName], which drove $name alone"
    lappend removed $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts [format "spare flop %s on its own buffer %s (%s), fed by %s %.1f um away, %+.3f ns against the aim by the estimate" \
    $name [$buffer getName] $cell [$feed getName] [expr {double($nearest) / $units}] $miss]
}
estimate_parasitics -placement
