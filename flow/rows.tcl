source $::env(FLOW_DIR)/outline.tcl

# rows keep 5 um from the SRAMs, and slivers between them go
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 20

# rows end at the notch keep-out: rows that reach into it keep their west part
set block [ord::get_db_block]
lassign [outline_notch_keepout] kx0 ky0 kx1 ky1
set keepout [list $kx0 $ky0 $kx1 $ky1]
set cut 0
foreach row [$block getRows] {
  set box [outline_row_box $row]
  if {![outline_overlap $box $keepout]} continue
  lassign $box x0 y0 x1 y1
  set site [$row getSite]
  set site_width [outline_um [$site getWidth]]
  set sites [expr {int(($kx0 - $x0) / $site_width + 1e-6)}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient $direction $sites [$site getWidth]
  }
  incr cut
}
puts "rows cut at the notch: $cut"
