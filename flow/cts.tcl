# Clock trees of rngcorr, then setup and hold repair with the trees in place

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_db $out_dir/2_place.odb
read_modes
set_kit_parasitics
source $flow_dir/layers.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Trunk
# The clk_core trunk is placed and wired by script from the pin to the gates
# at its taps and the ungated taps, with the padding below each tap, and the
# cells it lands on are legalized around it.
source $flow_dir/trunk.tcl
set leaf_nets [build_trunk]
detailed_placement
check_placement

# Leaf trees
# The tree builder makes only the trees below the taps' padding,
# and those of clk_smp and hclk, so the trunk stays as placed. IHP's fanout
# limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks.
# The skew bound keeps the tool from trading skew for slack, and the slew aim
# at the slow corner keeps the clock pins under the 150 ps that sign-off
# allows at the typical corner.
set block [ord::get_db_block]
set tree_nets [lmap net $leaf_nets {$net getName}]
foreach clock {clk_smp hclk} {
  lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.25 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
report_cts -out_file $report_dir/3_cts_tree.rpt

# Room for spare flops
# A metal-only change clocks a spare flop from a leaf near its group, so every
# group needs a leaf of its clock with two loads free within its reach. Where
# none has, the nearest leaf is split in two on its parent net.
source $flow_dir/spares.tcl
set split_leaves [spare_clock_room]
foreach row $split_leaves {
  puts [format "spare room: group %s, leaf %s split, %d sinks moved" {*}$row]
}

# Trunk padding, set on the leaf trees as built
trunk_balance
detailed_placement
check_placement

# Trunk rule and protection
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
protect_trunk clock_trunk
trunk_table $report_dir/3_cts_trunk.rpt
global_connect

# Port budgets follow the built trees
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_regions $report_dir/3_cts_clocks_tree.rpt
report_corner_timing 3_cts_tree $report_dir

# SRAM clock lead
# The SRAM reads are the latest paths at 6.25 ns, so each SRAM clock pin is
# clocked 0.25 ns ahead of the flops that take its DOUT. With the flops' own
# spread that keeps every clk_core sink within 0.5 ns.
source $flow_dir/sram_clock.tcl
set sram_lead 0.25
set sram_rows [sram_clock_lead $sram_lead]
report_sram_clock_lead $sram_rows $sram_lead $report_dir/3_cts_sram_clock.rpt
estimate_parasitics -placement

# Setup, then hold, in both modes
# Setup repair keeps the logic and its pins as synthesis left them, which the
# equivalence check of the routed netlist relies on. The SRAM inputs need up to
# 0.97 ns of hold at the slow corner against a flop's 0.35 ns of clock to
# output, so about 440 pins take a delay cell. A hold margin of 0.1 ns leaves
# room for the extracted wires.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.1

# Setup repair takes out port buffers that gain no time (rst_smp_n and
# scan_in[8] on route18), and sign-off wants one on every data input.
foreach pair [restore_port_buffers] {
  puts "port buffer on [lindex $pair 0] put back"
}
global_connect
detailed_placement
check_placement
source $flow_dir/fanout.tcl
check_fanout "tree stage" $report_dir/3_cts_fanout.rpt
estimate_parasitics -placement

write_db $out_dir/3_cts.odb
write_sdc $out_dir/3_cts.sdc

report_clock_regions $report_dir/3_cts_clocks.rpt
report_gate_enables $report_dir/3_cts_clocks.rpt
report_corner_timing 3_cts $report_dir
report_utilization $report_dir/3_cts_utilization.rpt
show_reports $report_dir {3_cts_tree_timing.rpt 3_cts_sram_clock.rpt 3_cts_timing.rpt 3_cts_clocks.rpt 3_cts_utilization.rpt}
