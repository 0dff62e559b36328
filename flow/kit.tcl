# IHP SG13G2 views: LEF, Liberty by corner, wire parasitics

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology and cell LEFs come from the flow scripts' copy of the kit, which is
# the one that sign-off reads, so that via rules and pitches agree.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set sram_macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs {}
foreach macro $sram_macros {
  if {[file exists $platform_lef/$macro.lef]} {
    lappend sram_lefs $platform_lef/$macro.lef
  } else {
    lappend sram_lefs $kit/sg13g2_sram/lef/$macro.lef
  }
}

# Both corners stay loaded, so repair sees setup at slow and hold at fast
proc read_kit_liberty {} {
  global kit sram_macros
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $sram_macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
}

proc set_kit_parasitics {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
