# Constraints of one mode as the chip reads them

set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/kit.tcl
source $flow_dir/views_corners.tcl

define_corners {*}[dict keys $view_corners]
dict for {corner settings} $view_corners {
  read_corner_liberty $corner $corner
}
read_db $::env(PNR_DIR)/final.odb
dict for {corner settings} $view_corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/rngcorr_[dict get $settings rc].spef
}

# The block's SDC, read on the layout with all three corners loaded and
# written back flat: the flow's clock_tree_built switch and the port budgets'
# reference to the mean clock arrival become plain commands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(OUT)

# write_sdc names the first corner's library in each set_driving_cell, which
# the chip's other corners lack, so the name is taken out.
set channel [open $::env(OUT)]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
regsub -all -line {^# libraries: .*\n} $text {} text
set channel [open $::env(OUT) w]
puts -nonewline $channel $text
close $channel

# Worst slack of each corner, which the written SDC must give again
set channel [open $::env(SLACK) w]
foreach corner [dict keys $view_corners] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1]
    puts $channel [format "%s %s %.5f" $check $corner [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
  }
}
close $channel
