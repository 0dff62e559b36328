# Setup and hold endpoints of a saved layout under the current constraints, for the path-class record

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
if {[string match *.def $::env(DB)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $::env(DB)
} else {
  read_db $::env(DB)
}
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_modes
set_kit_parasitics

# Placed layouts are timed on the placement estimate, routed ones on extracted wires
if {$::env(PARASITICS) eq "extract"} {
  extract_kit_parasitics
} else {
  estimate_parasitics -placement
}
report_corner_timing paths $out_dir

# One row a endpoint under the margin: scene, check, slack, start and end
set near [expr {[info exists ::env(NEAR_NS)] ? $::env(NEAR_NS) : 0.3}]
set channel [open $out_dir/paths_endpoints.tsv w]
puts $channel "scene\tcheck\tslack_ns\tstartpoint\tendpoint\tdata_ns"
foreach scene {slow fast shift_slow shift_fast} {
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -scene $scene -slack_max $near \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $channel [format "%s\t%s\t%.3f\t%s\t%s\t%.3f" $scene $check [get_property $path slack] \
        $start $end [get_property $path arrival]]
    }
  }
}
close $channel
show_reports $out_dir {paths_timing.rpt}
