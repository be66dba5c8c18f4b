# every port that switches keeps a buffer between it and the logic; the
# scan stitch connects the scan ports straight to the chain ends, so those
# get theirs here, in front of the pin
proc buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# the spot in a row nearest the pin
# The rows are those of the L, cut at the notch keep-out and around the
# SRAMs, so a buffer of a notch pin stands west of or below the notch
# rather than in it, where the core's rectangle would put it.
proc row_spot {x y width} {
  set best {}
  set distance 1e12
  foreach row [[outline_block] getRows] {
    lassign [outline_row_box $row] rx0 ry0 rx1 ry1
    if {$rx1 - $rx0 < $width} continue
    set site [outline_um [[$row getSite] getWidth]]
    set spot_x [expr {$rx0 + floor((min(max($x, $rx0), $rx1 - $width) - $rx0) / $site + 1e-9) * $site}]
    set spot_y [expr {min(max($y, $ry0), $ry1)}]
    set gap [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best [list $spot_x $ry0 [$row getOrient]]
    }
  }
  return $best
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffer_width [outline_um [$buffer_master getWidth]]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] == 0 || [buffered $net] || [constant $net]} continue
  set name [$bterm getName]
  if {$name in $clock_ports} continue
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[regsub -all {[\[\]]} $name _]"]
  set logic_net [odb::dbNet_create $block "port_net_[regsub -all {[\[\]]} $name _]"]

  # the port keeps its own net, because a netlist writer names that net
  # after the port; the logic moves to the new net behind the buffer
  # the scan_en tree is dont_touch, so its first buffers are freed for the move
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $logic_net
    $inst setDoNotTouch $held
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm X] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [row_spot [outline_um [$box xMin]] [outline_um [$box yMin]] $buffer_width] x y orient
  $buffer setOrient $orient
  $buffer setLocation [outline_to_dbu $x] [outline_to_dbu $y]
  $buffer setPlacementStatus PLACED
  incr added
}

# The global placer lets the buffers that were inserted at the ports before
# it overlap the notch keep-out by a few microns, so those go to the row spot
# by their pin as well.
lassign [outline_core] core_x0 core_y0 core_x1 core_y1
set keepout [outline_notch_keepout]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
    set box [outline_inst_box $inst]
    lassign $box x0 y0 x1 y1
    if {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 && ![outline_overlap $box $keepout]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lassign [row_spot [outline_um [$pin xMin]] [outline_um [$pin yMin]] [outline_um [[$inst getMaster] getWidth]]] x y orient
    $inst setOrient $orient
    $inst setLocation [outline_to_dbu $x] [outline_to_dbu $y]
    incr moved
  }
}

global_connect
puts "port buffers added: $added, moved into the L's rows: $moved"
