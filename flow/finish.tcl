# Final views of rngcorr: filler, checks, database, DEF, netlist and reports

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_db $out_dir/4_balance.odb
set ::clock_tree_built 1
read_modes
set_kit_parasitics
source $flow_dir/layers.tcl

# Filler
# Plain fill cells only: the kit's decap cells break M1.b. The fill cells
# carry nothing but the Metal1 rails, so they can follow the routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Spare groups, counted and measured once more on the routed layout, with
# room for their flops on the clock leaves
source $flow_dir/spares.tcl
set spare_findings [check_spares $report_dir/5_final_spares.rpt]
lappend spare_findings {*}[check_spare_clocks $report_dir/5_final_spares.rpt]
if {[llength $spare_findings]} {
  error "spares: [join $spare_findings {; }] (5_final_spares.rpt)"
}

set markers [router_markers $report_dir/5_final_drc.rpt]
write_counts $report_dir/5_final_counts.rpt $markers
check_antennas -report_file $report_dir/5_final_antenna.rpt
source $flow_dir/fanout.tcl
check_fanout final $report_dir/5_final_fanout.rpt

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

# Reports on extracted wires
extract_kit_parasitics
report_corner_timing 5_final $report_dir
report_clock_regions $report_dir/5_final_clocks.rpt
report_gate_enables $report_dir/5_final_clocks.rpt
report_utilization $report_dir/5_final_utilization.rpt
show_reports $report_dir {5_final_counts.rpt 5_final_timing.rpt 5_final_clocks.rpt 5_final_utilization.rpt 5_final_spares.rpt}
