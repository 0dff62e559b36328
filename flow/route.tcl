# Routing of rngcorr: global route, repair on its wires, antennas, detailed route

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_db $out_dir/3_cts.odb
set ::clock_tree_built 1
read_modes
set_kit_parasitics
source $flow_dir/layers.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The floorplan's density caps have served the placement and the tree stage,
# and the databases from here on are written as DEF too
remove_density_caps

# Global route
# The router writes its congestion report only when some gcell is over the
# adjusted capacity, so an earlier run's report is removed first.
file delete -force $report_dir/4_route_congestion.rpt $report_dir/4_groute_congestion.rpt
global_route -congestion_report_file $report_dir/4_route_congestion.rpt -verbose
set congested 0
if {[file exists $report_dir/4_route_congestion.rpt]} {
  file copy -force $report_dir/4_route_congestion.rpt $report_dir/4_groute_congestion.rpt
  set channel [open $report_dir/4_groute_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$congested == 0} {
    error "global route: a congestion report without entries (4_groute_congestion.rpt)"
  }
}
if {$congested > 0} {
  error "global route: $congested gcells over the adjusted capacity (4_groute_congestion.rpt); detailed routing is not started"
}

estimate_parasitics -global_routing
report_corner_timing 4_groute $report_dir
show_reports $report_dir {4_groute_timing.rpt}

# Repair on the global routes, in both modes
# The global routes' estimate at slow reads setup about 0.1 ns below the
# extraction of the same layout (+0.268 against +0.373 ns on route22), and
# repair to the full aim here put 470 more buffers in than route21 kept
# after routing, so setup is repaired to 0.15 ns here and to its aim on the
# extraction after routing. Routed wires take up to 0.1 ns off the hold of
# the SRAM inputs, so hold is padded to that here and to its aim after
# routing.
repair_timing -setup -setup_margin 0.15 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
foreach pair [restore_port_buffers] {
  puts "port buffer on [lindex $pair 0] put back"
}
global_connect
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
# Diodes go in on the global routes, so that detailed routing takes them into
# its wires in one pass.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing 4_groute_repaired $report_dir

# Detailed route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Repair after routing
# Timing is repaired once more on the extraction of every scene, to the same
# aims, and the nets that change are routed again.
extract_kit_parasitics
set before_repair [worst_slacks]
set rerouted [repair_extracted]
global_connect
set markers [router_markers $report_dir/4_route_drc.rpt]
write_counts $report_dir/4_route_counts.rpt $markers
set channel [open $report_dir/4_route_counts.rpt a]
puts $channel "gcells over the adjusted capacity at the first global route $congested"
close $channel
check_antennas -report_file $report_dir/4_route_antenna.rpt
source $flow_dir/fanout.tcl
check_fanout route $report_dir/4_route_fanout.rpt

write_db $out_dir/4_route.odb
write_def $out_dir/4_route.def

# Timing on extracted wires
report_corner_timing 4_route $report_dir
set channel [open $report_dir/4_route_timing.rpt a]
puts $channel "repair after routing: [llength $rerouted] nets routed again"
dict for {scene checks} $before_repair {
  dict for {check worst} $checks {
    puts $channel [format "%-10s %-5s before repair %8.3f ns, aim %.3f ns" $scene $check $worst \
      [expr {$check eq "setup" ? $setup_aim : $hold_aim}]]
  }
}
close $channel
report_clock_regions $report_dir/4_route_clocks.rpt
report_gate_enables $report_dir/4_route_clocks.rpt
report_utilization $report_dir/4_route_utilization.rpt
show_reports $report_dir {4_route_counts.rpt 4_route_timing.rpt 4_route_clocks.rpt 4_route_utilization.rpt}
