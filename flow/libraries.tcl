set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros { read_lef $sram_dir/lef/$macro.lef }

# corners named in library_corners, both by default
if {![info exists library_corners]} { set library_corners {slow fast} }
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$library_corners
foreach corner $library_corners {
  lassign [dict get $corner_files $corner] stdcell_view sram_view
  read_liberty -corner $corner $stdcell_dir/lib/$stdcell_view.lib
  foreach macro $sram_macros { read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_view.lib }
}
