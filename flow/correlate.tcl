# Setup and hold endpoints of a routed layout in every scene, for the correlation with sign-off

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_db $::env(DB)
set ::clock_tree_built 1
read_modes
set_kit_parasitics

# The layout's parasitics come from the flow's own procedure, whatever corners it gives
set parasitics [layout_parasitics]
if {$parasitics ne "extracted"} {
  error "correlate: $::env(DB) has no routed wires (parasitics $parasitics)"
}

# Settings the timing was made under
set channel [open $out_dir/settings.txt w]
puts $channel "database\t$::env(DB)"
puts $channel "core_period_ns\t[expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : "sdc default"}]"
puts $channel "parasitics\t$parasitics"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts $channel "cut_resistance_ohm\t[$layer getName]\t[$layer getResistance]"
  }
}
close $channel

# Every endpoint's worst path, by scene
# Each endpoint is listed once a path group, so a pin captured by two clocks
# (a crossing under set_max_delay and its own clock) has two rows here; the
# worst endpoints below keep its worst.
set count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 200}]
foreach scene {slow fast shift_slow shift_fast} {
  set all [open $out_dir/${scene}_all.tsv w]
  set worst [open $out_dir/${scene}.tsv w]
  puts $all "side\trole\tslack_ns\tendpoint\tstartpoint"
  puts $worst "side\trole\tslack_ns\tendpoint\tstartpoint\tlaunch_clock\tcapture_clock"
  foreach side {max min} {
    set seen {}
    foreach path [find_timing_paths -path_delay $side -scene $scene -sort_by_slack \
                    -group_path_count 10000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set slack [format %.6f [get_property $path slack]]
      set role [$path check_role]
      puts $all "$side\t$role\t$slack\t$end\t$start"
      if {[dict size $seen] >= $count || [dict exists $seen $end]} {
        continue
      }
      dict set seen $end 1
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      puts $worst [join [list $side $role $slack $end $start \
        [expr {$launch eq "" ? "" : [get_name $launch]}] [expr {$capture eq "" ? "" : [get_name $capture]}]] \t]
    }
  }
  close $all
  close $worst
}
