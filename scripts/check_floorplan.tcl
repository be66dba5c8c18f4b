source flow/libraries.tcl
source flow/outline.tcl
set design $::env(DESIGN)
if {[file extension $design] eq ".def"} { read_def $design } else { read_db $design }
set block [ord::get_db_block]

set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc same_box {a b} {
  foreach x $a y $b { if {abs($x - $y) > 0.01} { return 0 } }
  return 1
}

# routed wire shapes of a net: {layer box} pairs, layer empty for a via
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
    lappend shapes [list $layer [box_um [$shape getBox]]]
  }
  return $shapes
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { outline_um $value }]
}

# settings of the flow
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {OUTLINE_MARGIN_X OUTLINE_MARGIN_Y} { set ::env($name) [dict get $settings $name] }
check {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} "signal routing ends at Metal5 (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
check {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2"} "signal routing starts at Metal2"

# outline: a rectangle whose notch is the northeast 40% by 50%
lassign [outline_die] dx0 dy0 dx1 dy1
set width [expr {$dx1 - $dx0}]
set height [expr {$dy1 - $dy0}]
check {abs($width / $height - 1.5) < 0.01} [format "die %.2f x %.2f um, ratio %.3f" $width $height [expr {$width / $height}]]
set notch [outline_notch]
set keepout [outline_notch_keepout]

# utilization over the L: cells and SRAMs over the core less the notch keep-out
lassign [outline_core] cx0 cy0 cx1 cy1
lassign $keepout kx0 ky0 kx1 ky1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - (min($kx1, $cx1) - $kx0) * (min($ky1, $cy1) - $ky0)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {_(fill|decap)_} [$master getName]]} continue
  set area [expr {[outline_um [$master getWidth]] * [outline_um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target 52.0
set tolerance 3.0
check {abs($utilization - $target) <= $tolerance} [format "utilization over the L %.1f%% (cells %.0f um2, SRAMs %.0f um2, L core %.0f um2; target %.0f%% within %.0f)" \
  $utilization $cell_area $macro_area $core_area $target $tolerance]

# nothing of the block in the notch
set inside 0
foreach inst [$block getInsts] {
  if {[outline_overlap [outline_inst_box $inst] $notch]} { incr inside }
}
check {$inside == 0} "no instance in the notch ($inside found)"
set rows_inside 0
foreach row [$block getRows] {
  if {[outline_overlap [outline_row_box $row] $keepout]} { incr rows_inside }
}
check {$rows_inside == 0} "no row in the notch or its margin ($rows_inside found)"
set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[outline_overlap [box_um $box] $notch]} { incr wires_inside }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[outline_overlap [lindex $shape 1] $notch]} { incr wires_inside }
    }
  }
}
check {$wires_inside == 0} "no wire or grid shape in the notch ($wires_inside found)"

# port buffers in the L: inside the core and clear of the notch keep-out
set port_buffers 0
set outside {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
    incr port_buffers
    set box [outline_inst_box $inst]
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx0 - 0.01 || $y0 < $cy0 - 0.01 || $x1 > $cx1 + 0.01 || $y1 > $cy1 + 0.01 || [outline_overlap $box $keepout]} {
      lappend outside [format "%s at %.2f %.2f" [$inst getName] $x0 $y0]
    }
  }
}
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed_cells; break }
}
if {$port_buffers || $placed_cells} {
  set named [expr {[llength $outside] ? ": [join [lrange $outside 0 4] {, }]" : ""}]
  check {$port_buffers > 0 && [llength $outside] == 0} "port buffers in the L's rows ($port_buffers placed, [llength $outside] outside$named)"
} else {
  puts "note: no cell placed yet, port buffers not judged"
}

# keep-outs: the notch's obstructions and blockage, the channel blockages,
# and rows clear of the SRAMs
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[same_box [box_um $box] $notch]} { lappend obstructed [[$box getTechLayer] getName] }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $obstructed} { lappend missing $layer }
}
check {[llength $missing] == 0} "routing obstructions over the notch on Metal1 to TopMetal2 (missing: $missing)"
set hard 0
set partial 0
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage getMaxDensity] > 0} {
    incr partial
  } elseif {[same_box $box $keepout]} {
    incr hard
  }
}
check {$hard == 1} "hard placement blockage over the notch and its margin"
# the channel blockages hold global placement only; later stages drop them
if {[regexp {(^|/)[23]_[^/]*$} $design]} {
  check {$partial >= 2} "partial blockages over the two SRAM pin channels ($partial found)"
} else {
  puts "note: $partial partial blockages; they are dropped before detailed placement"
}
set halo 5.0
set close_rows 0
foreach inst [outline_macros] {
  lassign [outline_inst_box $inst] x0 y0 x1 y1
  set grown [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
  foreach row [$block getRows] {
    if {[outline_overlap [outline_row_box $row] $grown]} { incr close_rows }
  }
}
check {$close_rows == 0} "rows keep $halo um from the SRAMs ($close_rows rows closer)"

# macros: seven, R0 or MX, fixed
set macros [outline_macros]
check {[llength $macros] == 7} "seven SRAMs ([llength $macros] found)"
foreach inst $macros {
  check {[$inst getOrient] in {R0 MX} && [$inst getPlacementStatus] in {FIRM LOCKED}} \
    "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
}

# pins on their edges, on Metal2 or Metal3
lassign $notch nx0 ny0 nx1 ny1
set edge_of {
  west {afe_valid afe_sample_* mains_zc clk rst_n}
  notch_vertical {cln_*}
  notch_horizontal {tone_*}
  south {eqe_* rmd_* wht_* ring_* scan_*}
}
set tolerance_um 1.5
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {edge patterns} $edge_of {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $edge } }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} { check 0 "$name has no pin"; continue }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  set found ""
  if {$x0 - $dx0 < $tolerance_um} {
    set found west
  } elseif {$y0 - $dy0 < $tolerance_um} {
    set found south
  } elseif {abs($x1 - $nx0) < $tolerance_um && $y0 >= $ny0 - $tolerance_um && $y1 <= ($ny0 + $ny1) / 2 + $tolerance_um} {
    set found notch_vertical
  } elseif {abs($y1 - $ny0) < $tolerance_um && $x0 >= $nx0 - $tolerance_um && $x1 <= $nx1} {
    set found notch_horizontal
  }
  if {$found ne $expected || $layer ni {Metal2 Metal3}} {
    check 0 "pin $name on $layer at [list $x0 $y0] is on edge '$found', planned '$expected'"
  } else {
    dict incr pins_on $found
  }
}
puts "pins on their edges: $pins_on"
set clk_box [box_um [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]]
set clk_y [expr {([lindex $clk_box 1] + [lindex $clk_box 3]) / 2}]
check {abs($clk_y - ($dy0 + $dy1) / 2) < 0.1 * $height} [format "clk at y %.1f, near the middle of the west edge" $clk_y]

# layers: nothing on TopMetal2, no signal wire above Metal5
set top_shapes 0
set high_signal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] in {TopMetal1 TopMetal2}} { incr high_signal }
    }
  }
}
check {$top_shapes == 0} "no grid shape on TopMetal2 ($top_shapes found)"
check {$high_signal == 0} "no signal wire above Metal5 ($high_signal found)"

# scan: eight chains from scan_in to scan_out once they are stitched; a
# scan_in reaches its first flop through buffers only
proc reaches_scan_data {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    set inst [$iterm getInst]
    if {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      if {[reaches_scan_data [[$inst findITerm X] getNet] [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set scan_data [$inst findITerm SCD]
  set net [$scan_data getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { incr stitched; break }
    }
    if {[llength [$net getBTerms]]} { incr stitched }
  }
}
if {$scan_flops == 0 || $stitched == 0} {
  puts "note: scan chains not stitched yet ($scan_flops scan flops)"
} else {
  set chains 0
  for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    if {$net ne "NULL" && [reaches_scan_data $net]} { incr chains }
  }
  check {$chains == 8} "eight scan chains start at scan_in ($chains found, $stitched of $scan_flops flops stitched)"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
