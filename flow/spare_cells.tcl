source $::env(FLOW_DIR)/outline.tcl

# group contents: name, cell, tie net of its inputs
# The kit limits every net to a fanout of 8, so each group has three tie
# cells: the high one with 7 loads, the reset among them, and two low ones
# with 8 and 4.
set spare_gates {
  nand2_0 sg13g2_nand2_1 high
  nand2_1 sg13g2_nand2_1 high
  and2    sg13g2_and2_1  high
  nor2_0  sg13g2_nor2_1  low_0
  nor2_1  sg13g2_nor2_1  low_0
  xor2    sg13g2_xor2_1  low_0
  inv_0   sg13g2_inv_2   low_0
  inv_1   sg13g2_inv_2   low_0
  mux2    sg13g2_mux2_1  low_1
}
set spare_ties {
  tiehi   sg13g2_tiehi L_HI high
  tielo_0 sg13g2_tielo L_LO low_0
  tielo_1 sg13g2_tielo L_LO low_1
}
set spare_flop sg13g2_sdfrbpq_1

# group sites: one in each cell of a grid over the core, the free spot
# nearest the cell's centre, where the group and its clearance miss every
# SRAM, halo and blockage and stand on rows
set spare_columns 6
set spare_grid_rows 3
set spare_clearance 10.0
set spare_search_step 10.0
set spare_width 24.0
set spare_height 7.56

set block [ord::get_db_block]
set db [ord::get_db]

proc spare_free {box clearance} {
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  foreach macro [outline_macros] {
    if {[outline_overlap $grown [outline_inst_box $macro]]} { return 0 }
  }
  foreach blockage [[outline_block] getBlockages] {
    set bbox [$blockage getBBox]
    set blocked [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { outline_um $value }]
    if {[outline_overlap $grown $blocked]} { return 0 }
  }
  if {[outline_overlap $grown [outline_notch_keepout]]} { return 0 }
  set covered 0.0
  foreach row [[outline_block] getRows] {
    lassign [outline_row_box $row] rx0 ry0 rx1 ry1
    if {$rx0 <= $x0 && $rx1 >= $x1 && $ry0 < $y1 && $ry1 > $y0} {
      set covered [expr {$covered + min($ry1, $y1) - max($ry0, $y0)}]
    }
  }
  return [expr {$covered >= $y1 - $y0 - 1e-6}]
}

# the row whose bottom is nearest y among those that hold x0 to x1
proc spare_row {x0 x1 y} {
  set best NULL
  set distance 1e9
  foreach row [[outline_block] getRows] {
    lassign [outline_row_box $row] rx0 ry0 rx1 ry1
    if {$rx0 > $x0 || $rx1 < $x1} continue
    if {abs($ry0 - $y) < $distance} {
      set distance [expr {abs($ry0 - $y)}]
      set best $row
    }
  }
  return $best
}

lassign [outline_core] core_x0 core_y0 core_x1 core_y1
lassign [outline_notch] notch_x0
set pitch_x [expr {($core_x1 - $core_x0) / $spare_columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $spare_grid_rows}]
set sites {}
for {set j 0} {$j < $spare_grid_rows} {incr j} {
  for {set i 0} {$i < $spare_columns} {incr i} {
    set center_x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
    set center_y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
    set reach_x [expr {int(($pitch_x - $spare_width) / 2 / $spare_search_step)}]
    set reach_y [expr {int(($pitch_y - $spare_height) / 2 / $spare_search_step)}]
    set candidates {}
    for {set dx -$reach_x} {$dx <= $reach_x} {incr dx} {
      for {set dy -$reach_y} {$dy <= $reach_y} {incr dy} {
        lappend candidates [list [expr {hypot($dx, $dy)}] $dx $dy]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance dx dy
      set x [expr {$center_x + $dx * $spare_search_step - $spare_width / 2}]
      set y [expr {$center_y + $dy * $spare_search_step - $spare_height / 2}]
      set box [list $x $y [expr {$x + $spare_width}] [expr {$y + $spare_height}]]
      if {[spare_free $box $spare_clearance]} {
        lappend sites [list $x $y]
        break
      }
    }
  }
}

# cells of each group in two rows: the scan flop and its ties, the gates above
set clock_net [[$block findBTerm clk] getNet]
set site_width [outline_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set report {}
set group 0
foreach site $sites {
  lassign $site x y
  set x [expr {round($x / $site_width) * $site_width}]
  set lower [spare_row $x [expr {$x + $spare_width}] $y]
  if {$lower eq "NULL"} { utl::error FLW 3 "no row for the spare group at $x $y" }
  set upper [spare_row $x [expr {$x + $spare_width}] [lindex [outline_row_box $lower] 3]]
  set prefix spare_$group

  set nets [dict create]
  foreach name {high low_0 low_1 q} {
    dict set nets $name [odb::dbNet_create $block ${prefix}_$name]
  }

  set placed {}
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect [dict get $nets high]
  [$flop findITerm D] connect [dict get $nets low_1]
  [$flop findITerm Q] connect [dict get $nets q]
  # the scan stitch connects SCD and SCE, and can not once the tie net is
  # dont_touch
  if {!$::env(SCAN_INSERT)} {
    [$flop findITerm SCD] connect [dict get $nets low_1]
    [$flop findITerm SCE] connect [dict get $nets low_1]
  }
  lappend placed [list $flop $lower]

  foreach {name master pin net} $spare_ties {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    [$tie findITerm $pin] connect [dict get $nets $net]
    lappend placed [list $tie $lower]
  }

  foreach {name master net} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [dict get $nets $net] }
    }
    lappend placed [list $gate $upper]
  }

  # legalized with the rest by detailed placement
  # The flop stays free of dont_touch, because the clock tree builder stops
  # on a dont_touch sink.
  set next [dict create]
  foreach entry $placed {
    lassign $entry inst row
    if {![dict exists $next $row]} { dict set next $row $x }
    $inst setOrient [$row getOrient]
    $inst setLocation [outline_to_dbu [dict get $next $row]] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    dict set next $row [expr {[dict get $next $row] + [outline_um [[$inst getMaster] getWidth]]}]
    if {$inst ne $flop} { $inst setDoNotTouch 1 }
  }
  foreach name {high low_0 low_1} {
    [dict get $nets $name] setDoNotTouch 1
  }

  set arm [expr {$x < $notch_x0 ? "west" : "south"}]
  lappend report [format "%d\t%.2f\t%.2f\t%s" $group $x [outline_um [[$lower getBBox] yMin]] $arm]
  incr group
}
global_connect

set per_group [expr {[llength $spare_gates] / 3 + [llength $spare_ties] / 4 + 1}]
puts "spare cells: $group groups of $per_group cells"
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/spare_cells.txt w]
  puts $file [join $report "\n"]
  close $file
}
