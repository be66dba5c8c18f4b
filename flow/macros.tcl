source $::env(FLOW_DIR)/outline.tcl

foreach entry [macro_plan] {
  lassign $entry master pattern x y orient
  set inst [outline_macro $master $pattern]
  $inst setOrient $orient
  $inst setLocation [outline_to_dbu [outline_snap $x]] [outline_to_dbu [outline_snap $y]]
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [outline_inst_box $inst] $orient"
}

# facing pairs share an 80 um pin channel; keep the placer from filling it
# with unrelated logic, or global routing overflows at the mouth
proc channel_blockage {upper lower} {
  lassign [outline_inst_box $upper] ux0 uy0 ux1 uy1
  lassign [outline_inst_box $lower] lx0 ly0 lx1 ly1
  set mouth 40.0
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [outline_to_dbu $lx0] [outline_to_dbu $ly1] [outline_to_dbu [expr {$lx1 + $mouth}]] [outline_to_dbu $uy0]]
  $blockage setMaxDensity 30.0
}
channel_blockage [outline_macro RM_IHPSG13_1P_512x32_c2_bm_bist {lane_0\M}] \
  [outline_macro RM_IHPSG13_1P_512x32_c2_bm_bist {sram_a\M}]
channel_blockage [outline_macro RM_IHPSG13_1P_512x32_c2_bm_bist {sram_b\M}] \
  [outline_macro RM_IHPSG13_1P_512x32_c2_bm_bist {lane_2\M}]
