# Corners of the hand-off views: kit Liberty and RC corner of each

set view_corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C rc rcmax}
  typ  {cells typ_1p20V_25C   srams typ_1p20V_25C   rc rcnom}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C rc rcmin}
}

# One corner's cells and SRAMs, and nothing else, so no other corner's delays can reach a view
proc read_corner_liberty {corner {timing_corner ""}} {
  global cell_lib_dir sram_lib_dir sram_macros view_corners
  set option [expr {$timing_corner eq "" ? {} : [list -corner $timing_corner]}]
  read_liberty {*}$option $cell_lib_dir/sg13g2_stdcell_[dict get $view_corners $corner cells].lib
  foreach macro $sram_macros {
    read_liberty {*}$option $sram_lib_dir/${macro}_[dict get $view_corners $corner srams].lib
  }
}

proc corner_library_name {mode corner} {
  global view_corners
  return rngcorr_${mode}_[dict get $view_corners $corner cells]
}
