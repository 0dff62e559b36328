# IHP SG13G2 views: LEF, Liberty by corner, wire parasitics

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_script_dir [file dirname [file normalize [info script]]]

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

# Liberty
# Sign-off times the standard cells with the flow scripts' copy of the kit's
# Liberty (revision 0.1.3), whose tables differ from the kit's own 0.1.4 by
# up to 0.08 ns on a long path, so every timing run takes the same copy. The
# SRAMs' views are the kit's.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $kit/sg13g2_sram/lib

# Both corners stay loaded, so repair sees setup at slow and hold at fast
proc read_kit_liberty {} {
  global cell_lib_dir sram_lib_dir sram_macros
  define_corners slow fast
  read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $sram_macros {
    read_liberty -corner slow $sram_lib_dir/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib_dir/${macro}_fast_1p32V_m55C.lib
  }
}

# Parasitic corners
# Sign-off extracts the routed layout once, with the kit's rules for the flow
# scripts and the LEF's cut resistances (Via3, which the LEF leaves without
# one, at 20 ohm like its neighbours), and scales all capacitance by 1.12 at
# the slow corner (maximum RC) and 0.88 at the fast one (minimum RC). Every
# scene here takes its corner's scale: the layer values behind placement and
# tree estimates, and each extraction after routing.
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set rc_scales {slow 1.12 typ 1.0 fast 0.88}
set cut_ohms {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}

# Scene name to RC corner: slow, shift_slow and rngcorr_func_slow_... are slow
proc scene_rc_corners {} {
  set corners {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set found {}
    foreach corner {slow typ fast} {
      if {[string match *$corner* $name]} {
        lappend found $corner
      }
    }
    if {[llength $found] != 1} {
      error "parasitics: scene $name names no single RC corner"
    }
    dict set corners $name [lindex $found 0]
  }
  return $corners
}

# Layer and wire values of the flow scripts' RC table, capacitance scaled by
# corner. The table's cut resistances are a tenth of the LEF's (in kohm), so
# the LEF's are set instead. Scenes that the name does not place are given as
# {scene corner ...}.
proc set_kit_parasitics {{corners {}}} {
  global rc_scales cut_ohms
  if {![llength $corners]} {
    set corners [scene_rc_corners]
  }
  set channel [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $channel] "\n"]
  close $channel
  dict for {scene corner} $corners {
    set scale [dict get $rc_scales $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
        continue
      }
      set words [regexp -inline -all {\S+} $line]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words $at+1 [expr {[lindex $words $at+1] * $scale}]
      }
      set via [lsearch -exact $words -via]
      if {$via >= 0} {
        lset words [lsearch -exact $words -resistance]+1 [expr {[dict get $cut_ohms [lindex $words $via+1]] / 1000.0}]
      }
      {*}$words -corner $scene
    }
  }
}

# Extraction of the routed layout at nominal RC, as a SPEF file
# The router's own extraction reads 3.7% more capacitance than sign-off's
# (median over the nets of route20) and its setup 29 ps worse, so the layout
# goes as DEF to OpenROAD's extractor, which sign-off runs.
proc write_kit_spef {spef} {
  global kit_script_dir
  set temp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set dir [file join $temp rngcorr_rc_[pid]_[clock milliseconds]]
  file mkdir $dir
  write_def $dir/layout.def
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  if {[catch {exec env DEF=$dir/layout.def SPEF=$spef \
      openroad -exit -no_init -no_splash -threads $threads $kit_script_dir/extract.tcl \
      > $dir/extract.log 2>@1} message] || ![file exists $spef]} {
    error "parasitics: extraction failed ($message), see $dir/extract.log"
  }
  file delete -force $dir
}

# Extraction for timing: every scene reads the nominal SPEF with its corner's
# capacitance scale
proc extract_kit_parasitics {{corners {}}} {
  global rc_scales
  if {![llength $corners]} {
    set corners [scene_rc_corners]
  }
  set temp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set dir [file join $temp rngcorr_spef_[pid]_[clock milliseconds]]
  file mkdir $dir
  write_kit_spef $dir/nominal.spef
  set input [open $dir/nominal.spef]
  fconfigure $input -buffersize 1000000
  set text [read $input]
  close $input
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "parasitics: no capacitance unit of 1 PF in the extraction"
  }
  set written {}
  dict for {scene corner} $corners {
    set file $dir/$corner.spef
    if {$file ni $written} {
      set output [open $file w]
      fconfigure $output -buffersize 1000000
      puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $rc_scales $corner] PF"]
      close $output
      lappend written $file
    }
    read_spef -corner $scene $file
  }
  file delete -force $dir

  # Port budgets take their reference register from the arrivals at the time
  # the SDC is read, as sign-off reads it after its parasitics, so
  # constraints read before the extraction are read again.
  if {[info exists ::read_constraints]} {
    uplevel #0 $::read_constraints
  }
}
