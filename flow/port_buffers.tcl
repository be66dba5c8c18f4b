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

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
lassign [outline_core] core_x0 core_y0 core_x1 core_y1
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
  set x [expr {min(max([outline_um [$box xMin]], $core_x0 + 2.0), $core_x1 - 6.0)}]
  set y [expr {min(max([outline_um [$box yMin]], $core_y0 + 2.0), $core_y1 - 6.0)}]
  $buffer setLocation [outline_to_dbu $x] [outline_to_dbu $y]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "port buffers added: $added"
