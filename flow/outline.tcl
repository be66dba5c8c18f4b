# all values in microns

proc outline_block {} {
  return [ord::get_db_block]
}

proc outline_dbu {} {
  return [[outline_block] getDbUnitsPerMicron]
}

proc outline_um {value} {
  return [expr {double($value) / [outline_dbu]}]
}

proc outline_to_dbu {value} {
  return [expr {round($value * [outline_dbu])}]
}

proc outline_die {} {
  set box [[outline_block] getDieArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { outline_um $value }]
}

proc outline_core {} {
  set box [[outline_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { outline_um $value }]
}

# the FFT's notch: the northeast 40% of the width by 50% of the height
proc outline_notch {} {
  lassign [outline_die] x0 y0 x1 y1
  return [list [outline_snap [expr {$x0 + 0.6 * ($x1 - $x0)}]] [outline_snap [expr {$y0 + 0.5 * ($y1 - $y0)}]] $x1 $y1]
}

# the notch grown by the core margin, which cells and rows keep clear of
proc outline_notch_keepout {} {
  lassign [outline_notch] x0 y0 x1 y1
  set margin_x [expr {$::env(OUTLINE_MARGIN_X)}]
  set margin_y [expr {$::env(OUTLINE_MARGIN_Y)}]
  return [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] $x1 $y1]
}

proc outline_snap {value {grid 0.005}} {
  return [expr {round($value / $grid) * $grid}]
}

proc outline_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# macros by master and by a name pattern, never by full path
proc outline_macros {} {
  set found {}
  foreach inst [[outline_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc outline_macro {master pattern} {
  set found {}
  foreach inst [outline_macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc outline_inst_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { outline_um $value }]
}

# SRAM plan, from the core box
#  west arm, north edge: templates T0 and T1, pins facing south (R0)
#  below T0 across an 80 um channel: capture C_A, pins facing up (MX)
#  west arm, south edge: templates T2 and T3, pins facing north (MX)
#  above T2 across an 80 um channel: capture C_B, pins facing down (R0)
#  south edge under the notch: noise power SRAM, pins facing north (MX)
proc macro_plan {} {
  set small RM_IHPSG13_1P_512x32_c2_bm_bist
  set large RM_IHPSG13_1P_1024x64_c2_bm_bist
  set db [ord::get_db]
  set small_width [outline_um [[$db findMaster $small] getWidth]]
  set small_height [outline_um [[$db findMaster $small] getHeight]]
  set large_width [outline_um [[$db findMaster $large] getWidth]]
  lassign [outline_core] x0 y0 x1 y1
  set channel 80.0
  set gap 20.0
  set column_1 [outline_snap [expr {$x0 + $small_width + $gap}] 0.48]
  return [list \
    [list $small {lane_0\M} $x0 [expr {$y1 - $small_height}] R0] \
    [list $small {lane_1\M} $column_1 [expr {$y1 - $small_height}] R0] \
    [list $small {sram_a\M} $x0 [expr {$y1 - 2 * $small_height - $channel}] MX] \
    [list $small {lane_2\M} $x0 $y0 MX] \
    [list $small {lane_3\M} $column_1 $y0 MX] \
    [list $small {sram_b\M} $x0 [expr {$y0 + $small_height + $channel}] R0] \
    [list $large {whitener\M} [expr {$x1 - $large_width}] $y0 MX]]
}

# south pins lie between the east template column and the noise power SRAM
proc south_pin_span {} {
  set plan [macro_plan]
  set db [ord::get_db]
  lassign [lindex $plan 4] master pattern x y orient
  set from [expr {$x + [outline_um [[$db findMaster $master] getWidth]] + 20.0}]
  lassign [lindex $plan 6] master pattern x y orient
  set to [expr {$x - 20.0}]
  return [list $from $to]
}

proc outline_row_box {row} {
  set box [$row getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { outline_um $value }]
}
