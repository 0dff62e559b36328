# Margin of the first global route by area, on the tree stage's database

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

# Set up as the route stage is, so that this is the global route it starts with
read_kit_liberty
read_db $out_dir/3_cts.odb
set ::clock_tree_built 1
read_modes
set_kit_parasitics
source $flow_dir/layers.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

file delete -force $report_dir/route_margin_congestion.rpt
global_route -congestion_report_file $report_dir/route_margin_congestion.rpt -verbose
set over 0
if {[file exists $report_dir/route_margin_congestion.rpt]} {
  set channel [open $report_dir/route_margin_congestion.rpt]
  set over [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
estimate_parasitics -global_routing
report_corner_timing route_margin $report_dir

# Areas
# The 100 um square round the trunk's hub, the dump strip west of the bank
# column, and the gaps between the bank pairs from the array's west edge to
# the banks: the result gap between pairs 1 and 2 and the narrow gaps above
# and below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}
set banks {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_* { lappend banks [box_um $inst] }
    RM_IHPSG13_1P_256x64_* { set code_box [box_um $inst] }
  }
}
set banks [lsort -real -decreasing -index 1 $banks]
set bank_x [lindex $banks 0 0]
set halo 10.0
set strip_x1 [expr {$bank_x - $halo}]
set strip_x0 [expr {$strip_x1 - 100.0}]
set array_x0 [expr {[lindex $code_box 2] + $halo}]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
lassign [box_um [$block findInst clk_core_trunk_hub]] x0 y0 x1 y1
set hub_x [expr {($x0 + $x1) / 2}]
set hub_y [expr {($y0 + $y1) / 2}]

set areas [list \
  hub [list [expr {$hub_x - 50}] [expr {$hub_y - 50}] [expr {$hub_x + 50}] [expr {$hub_y + 50}]] \
  strip [list $strip_x0 $core_y0 $strip_x1 $core_y1]]
foreach {name upper lower} {"gap 0-1" 1 2 "result gap" 3 4 "gap 2-3" 5 6} {
  lappend areas $name [list $array_x0 [lindex $banks $lower 3] $bank_x [lindex $banks $upper 1]]
}
set layers {Metal2 Metal3 Metal4 Metal5}
set margins [route_margins $areas $layers]

set channel [open $report_dir/route_margin.rpt w]
puts $channel "Least margin in tracks and gcells at the adjusted capacity, by layer"
puts $channel [format "%-11s %-22s %-11s %-11s %-11s %-11s" area "box um" {*}$layers]
set full 0
foreach {name box} $areas {
  set row [format "%-11s %-22s" $name [join [lmap value $box {format %.0f $value}] " "]]
  foreach layer $layers {
    lassign [dict get $margins $name $layer] least bare
    append row [format " %-11s" "$least / $bare"]
    incr full $bare
  }
  puts $channel $row
}
puts $channel "gcells at capacity in the areas $full"
puts $channel "gcells over capacity anywhere $over"
close $channel
show_reports $report_dir {route_margin.rpt route_margin_timing.rpt}
