source $::env(FLOW_DIR)/outline.tcl

# an SRAM read is a whole stage, and the macro's pins allow little load and
# slew, so every cell that meets an SRAM pin directly is put in front of
# that pin: the loads of A_DOUT (read registers or their hold multiplexers)
# and the drivers of address, data and enables. Detailed placement
# legalizes them there; a cell that meets two SRAMs stays.
proc pin_neighbours {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set x [lindex [$iterm getAvgXY] 1]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lappend found [list $inst $x]
    }
  }
  return $found
}

set owner {}
foreach macro [outline_macros] {
  foreach entry [pin_neighbours $macro] {
    lassign $entry inst x
    dict lappend owner $inst [list $macro $x]
  }
}

set moved 0
set along_edge {}
set row_height 3.78
dict for {inst places} $owner {
  set macros [lsort -unique [lmap place $places { lindex $place 0 }]]
  if {[llength $macros] != 1} continue
  set macro [lindex $macros 0]
  set x [outline_um [tcl::mathfunc::min {*}[lmap place $places { lindex $place 1 }]]]
  lassign [outline_inst_box $macro] x0 y0 x1 y1
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  dict lappend along_edge $macro [list $inst $x $pins_up $y0 $y1]
}

# along each SRAM's pin edge, the cells fill rows outward from the edge, in
# the order of their pins
set clearance 6.0
set spacing 6.0
dict for {macro entries} $along_edge {
  set next_x {}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry inst x pins_up y0 y1
    set row 0
    while {[dict exists $next_x $row] && [dict get $next_x $row] > $x} { incr row }
    dict set next_x $row [expr {$x + $spacing}]
    set offset [expr {$clearance + $row * $row_height}]
    set y [expr {$pins_up ? $y1 + $offset : $y0 - $offset - $row_height}]
    $inst setLocation [outline_to_dbu $x] [outline_to_dbu $y]
    incr moved
  }
}
puts "cells placed at their SRAM pins: $moved"
