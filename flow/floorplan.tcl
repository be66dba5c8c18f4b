source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# notch: hard placement blockage over the notch and the core margin around
# it, and routing obstructions on every layer over the notch itself
lassign [outline_notch_keepout] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block [outline_to_dbu $kx0] [outline_to_dbu $ky0] [outline_to_dbu $kx1] [outline_to_dbu $ky1]
lassign [outline_notch] nx0 ny0 nx1 ny1
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [outline_to_dbu $nx0] [outline_to_dbu $ny0] [outline_to_dbu $nx1] [outline_to_dbu $ny1]
}

# pins
proc bus_bits {name} {
  set bits [get_ports -quiet "${name}\[*\]"]
  if {[llength $bits] == 0} { set bits [get_ports $name] }
  set names [lmap port $bits { get_name $port }]
  return [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> ia
    regexp {\[(\d+)\]$} $b -> ib
    expr {$ia - $ib}
  }}} $names]
}

proc pin_list {names} {
  set pins {}
  foreach name $names { lappend pins {*}[bus_bits $name] }
  return $pins
}

# the hooks run inside a procedure, so the pin sizes are global
set ::pin_length 1.0
set ::notch_pin_setback 0.42
set ::pin_width 0.2
set ::vertical_pitch 0.48
set ::horizontal_pitch 0.42

# pins on a vertical edge at x, from y_from to y_to, reaching into the L
# towards inward (1 east, -1 west), on horizontal tracks
proc place_vertical_edge {pins x inward y_from y_to} {
  global pin_length pin_width horizontal_pitch
  set count [llength $pins]
  set step [expr {$count > 1 ? ($y_to - $y_from) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set y [expr {round(($y_from + $index * $step) / $horizontal_pitch) * $horizontal_pitch}]
    set center_x [expr {$x + $inward * $pin_length / 2}]
    place_pin -pin_name $pin -layer Metal3 -location [list $center_x $y] -pin_size [list $pin_length $pin_width]
    incr index
  }
}

# pins on a horizontal edge at y, from x_from to x_to, on vertical tracks
proc place_horizontal_edge {pins y inward x_from x_to} {
  global pin_length pin_width vertical_pitch
  set count [llength $pins]
  set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set x [expr {round(($x_from + $index * $step) / $vertical_pitch) * $vertical_pitch}]
    set center_y [expr {$y + $inward * $pin_length / 2}]
    place_pin -pin_name $pin -layer Metal2 -location [list $x $center_y] -pin_size [list $pin_width $pin_length]
    incr index
  }
}

lassign [outline_die] die_x0 die_y0 die_x1 die_y1
set height [expr {$die_y1 - $die_y0}]
set middle_y [expr {$die_y0 + $height / 2}]

# west edge: AFE samples and zero crossing, clk at the middle
set west_pins [concat mains_zc rst_n [pin_list afe_sample_0] afe_valid clk [pin_list afe_sample_1]]
set west_pitch 8.0
set clk_index [lsearch $west_pins clk]
set west_from [expr {$middle_y - $clk_index * $west_pitch}]
set west_to [expr {$west_from + ([llength $west_pins] - 1) * $west_pitch}]
place_vertical_edge $west_pins $die_x0 1 $west_from $west_to

# pins on the notch edges stand one track back from it, to keep their
# spacing to the notch's routing obstruction

# notch vertical edge, lower half: cleaned samples
set cln_pins [pin_list {cln_valid cln_sample_0 cln_sample_1}]
set notch_margin 20.0
place_vertical_edge $cln_pins [expr {$nx0 - $::notch_pin_setback}] -1 [expr {$ny0 + $notch_margin}] [expr {$ny0 + ($ny1 - $ny0) / 2}]

# notch horizontal edge: FFT tones
set tone_pins [pin_list {tone_valid tone_first tone_i tone_q}]
place_horizontal_edge $tone_pins [expr {$ny0 - $::notch_pin_setback}] -1 [expr {$nx0 + $notch_margin}] [expr {$nx1 - $notch_margin}]

# south edge, between the east template column and the noise power SRAM
lassign [south_pin_span] south_from south_to
set south_pins [pin_list {eqe_i eqe_q rmd_valid rmd_last rmd_sample_0 rmd_sample_1 rmd_ready rmd_req rmd_req_lane rmd_req_start
  wht_valid wht_first wht_i wht_q ring_clk ring_rst_n ring_in ring_shift ring_update ring_out scan_en scan_mode scan_in scan_out}]
place_horizontal_edge $south_pins $die_y0 1 $south_from $south_to

# every port must have a place
foreach port [[ord::get_db_block] getBTerms] {
  if {[[lindex [$port getBPins] 0] getPlacementStatus] ne "FIRM" && [[lindex [$port getBPins] 0] getPlacementStatus] ne "FIXED"} {
    utl::error FLW 2 "port [$port getName] has no place in the pin plan"
  }
}

# scan flop swap, when the scan scripts exist
if {$::env(SCAN_INSERT) && [file exists $::env(FLOW_DIR)/scan_swap.tcl]} {
  source $::env(FLOW_DIR)/scan_swap.tcl
}
