# Port timing at one corner under one SDC view, from the netlist and SPEF views, for the model check

set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/kit.tcl
source $flow_dir/views_corners.tcl

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
read_corner_liberty $corner
read_verilog $views/rngcorr.v
link_design rngcorr
set spef $views/rngcorr_[dict get $view_corners $corner rc].spef
read_spef $spef
set table [open $::env(OUT) w]

# Worst slack with the SDC view as it stands
read_sdc $::env(SDC)
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  puts $table [format "slack %s all - %.5f" $check [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# Least period of each clock from its register paths, which the model states
# with the block's derates and uncertainty
with_output_to_variable report report_clock_min_period
foreach {line clock period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $report] {
  foreach edge {rise fall} {
    puts $table "period $clock $clock $edge $period"
  }
}

# Linking again drops the constraints and the parasitics
link_design rngcorr
read_spef $spef

# The mode's clocks, case analysis, derates and loads
# Port delays and drivers are set below. The model holds no path exceptions or
# clock uncertainty, which are the chip's to apply, so they are left out here too.
set dropped {set_input_delay set_output_delay set_driving_cell set_max_delay set_min_delay
  set_false_path set_multicycle_path set_clock_uncertainty}
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach line [split $text "\n"] {
  if {[lindex [split [string trim $line]] 0] ni $dropped} {
    lappend kept $line
  }
}
set sdc $::env(OUT).sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $sdc

set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Each path group gives its own worst path, so a port that reaches both a
# register's data and its asynchronous reset has two
proc worst_slack {paths} {
  if {![llength $paths]} {
    return {}
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc end_arrivals {paths} {
  return [lmap path $paths {get_property [lindex [get_property $path points] end] arrival}]
}

# The cells' slew limit at this corner
# The model characterizes each input's setup with every other data input held
# at this slew, the worst that the chip may drive, and its hold with them at
# zero. Where inputs meet in a gate, the slew at its output is the worst of its
# inputs' slews, so a sharp input's path is slower beside slow neighbours. The
# reference is timed the same way: the limit as the others' late slew, zero as
# their early slew.
proc cell_slew_limit {corner} {
  global cell_lib_dir view_corners
  set channel [open $cell_lib_dir/sg13g2_stdcell_[dict get $view_corners $corner cells].lib]
  set text [read $channel]
  close $channel
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    error "no default_max_transition in the cells' Liberty at $corner"
  }
  return $limit
}
set slew_limit [cell_slew_limit $corner]
set_input_transition -max $slew_limit $inputs

# Setup and hold at the inputs, derated as the block is
# Each port is timed against each clock in turn, with a delay of 0, a slew of 0
# while the other data inputs stand as above, no driver and the SDC's
# load, which gives what a model arc gives at zero slew. Rows are kind, port,
# clock, edge and time in ns. The chip cannot derate a check inside the block,
# so the model's checks carry the block's own derates.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set_input_transition -max 0 $port
    foreach edge {rise fall} {
      set setup [worst_slack [find_timing_paths -${edge}_from $port -to $clock -path_delay max]]
      if {[llength $setup]} {
        puts $table [format "setup %s %s %s %.5f" [get_name $port] $name $edge [expr {$period - $setup}]]
      }
      set hold [worst_slack [find_timing_paths -${edge}_from $port -to $clock -path_delay min]]
      if {[llength $hold]} {
        puts $table [format "hold %s %s %s %.5f" [get_name $port] $name $edge [expr {-$hold}]]
      }
    }
    set_input_transition -max $slew_limit $port
  }
  unset_input_delay -clock $clock $inputs
}

# Clock to output and insertion delay, without derates
# These are delay arcs of the model, which the chip derates with its own.
unset_timing_derate

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach edge {rise fall} {
      set late [end_arrivals [find_timing_paths -from $clock -${edge}_to $port -path_delay max]]
      if {[llength $late]} {
        puts $table [format "late %s %s %s %.5f" [get_name $port] $name $edge [tcl::mathfunc::max {*}$late]]
      }
      set early [end_arrivals [find_timing_paths -from $clock -${edge}_to $port -path_delay min]]
      if {[llength $early]} {
        puts $table [format "early %s %s %s %.5f" [get_name $port] $name $edge [tcl::mathfunc::min {*}$early]]
      }
    }
  }

  # Earliest and latest arrival at the clock's register and SRAM clock pins
  with_output_to_variable report [list report_clock_latency -clock $clock -digits 5]
  set source [get_name [get_property $clock sources]]
  foreach edge {rise fall} {
    if {[regexp "$edge -> $edge.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $report -> early late]} {
      puts $table [format "insertion_min %s %s %s %.5f" $source $name $edge $early]
      puts $table [format "insertion_max %s %s %s %.5f" $source $name $edge $late]
    }
  }
  unset_output_delay -clock $clock $outputs
}
close $table

# The model must read as Liberty
read_liberty $views/[corner_library_name $::env(MODE) $corner].lib
