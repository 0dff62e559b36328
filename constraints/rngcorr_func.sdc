# rngcorr, functional mode

# Clocks
# The layout is built for the 160 MHz grade. Each sign-off configuration sets CORE_PERIOD_NS to its own
# grade's period, and every bound below that follows clk_core is taken from it.
set core_period 6.25
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period 83.333 [get_ports clk_smp]
create_clock -name hclk -period 20.0 [get_ports hclk]

# The flow sets clock_tree_built to 1 and reads this file again once the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup [format %.4f [expr {0.03 * $core_period}]] [get_clocks clk_core]
set_clock_uncertainty -setup 2.5 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins held in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Sample port
set smp_clock [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$smp_clock -max 37.0 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs

# AHB-Lite
# hresetn is timed as a synchronous input because the subordinate resets its registers with it directly and
# the bus releases it on an hclk edge, so its release is checked by recovery and removal on hclk.
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$bus_clock -max 9.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Result port
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 2.5 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 2.9 [get_ports {res_valid res_data[*] res_epoch}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_valid res_data[*] res_epoch}]

# Scan ports
# Chains 0 to 7 run on clk_core, chain 8 on clk_smp and chain 9 on hclk. Their ports carry no function in this
# mode but keep 40% of their clock's period each way, so that no port is left untimed.
set core_scan_budget [format %.4f [expr {0.4 * $core_period}]]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$smp_clock -max 33.333 [get_ports {scan_in[8]}]
set_input_delay {*}$smp_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$smp_clock -max 33.333 [get_ports {scan_out[8]}]
set_output_delay {*}$smp_clock -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$bus_clock -max 8.0 [get_ports {scan_in[9]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$bus_clock -max 8.0 [get_ports {scan_out[9]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[9]}]

# Resets
# rst_core_n is asynchronous to every clock. It clears the core's reset synchronizers, the hclk-side one that
# reports the core up, and, together with rst_smp_n, the sample side's crossing synchronizer. Each path is
# bounded by its destination period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_core]
set_max_delay 83.333 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_smp]
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_smp]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks hclk]
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks hclk]

# rst_smp_n is asynchronous too. It clears the sample side's two reset synchronizers and enters the one in
# clk_core as data, which clears the core side of the crossing and ends a search. Bounding that path to one
# clk_core period keeps the core's clear no more than an edge behind a cleared toggle reaching its
# synchronizer, which the event registers after each synchronizer absorb.
set_max_delay 83.333 -ignore_clock_latency -from [get_ports rst_smp_n] -to [get_clocks clk_smp]
set_false_path -hold -from [get_ports rst_smp_n] -to [get_clocks clk_smp]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_smp_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports rst_smp_n] -to [get_clocks clk_core]

# hresetn also enters a reset synchronizer in clk_core as data. It arrives with the bus input budget, so the
# bound is that budget plus one clk_core period, and the third request flop absorbs the edge that this leaves.
set_max_delay [expr {9.0 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]

# Clock-domain crossings
# Each crossing is bounded by the capturing clock's period, counted from the launching register without clock
# latency, and has no hold check. That keeps the synchronizer's settling time and the skew between held data
# and its toggle within one destination cycle.

# Sample side to core
# The block-ready toggle, the per-sample toggle and the sample side's alive level each enter a two-flop
# synchronizer in clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_smp_capture.ready_toggle*] -to [get_cells u_smp_capture.u_ready_sync.meta*]
set_false_path -hold -from [get_cells u_smp_capture.ready_toggle*] -to [get_cells u_smp_capture.u_ready_sync.meta*]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_smp_capture.sample_toggle*] -to [get_cells u_smp_capture.u_sample_sync.meta*]
set_false_path -hold -from [get_cells u_smp_capture.sample_toggle*] -to [get_cells u_smp_capture.u_sample_sync.meta*]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_smp_capture.alive*] -to [get_cells u_smp_capture.u_alive_sync.meta*]
set_false_path -hold -from [get_cells u_smp_capture.alive*] -to [get_cells u_smp_capture.u_alive_sync.meta*]

# The block's half, searchable flag and start tag are held from one edge before the ready toggle flips, and
# the core loads them only once the toggle has passed its synchronizer.
set block_held [get_cells {u_smp_capture.ready_half* u_smp_capture.ready_searchable* u_smp_capture.ready_tag*}]
set block_taken [get_cells {u_smp_capture.block_half* u_smp_capture.block_searchable_core* u_smp_capture.block_tag_core*}]
set_max_delay $core_period -ignore_clock_latency -from $block_held -to $block_taken
set_false_path -hold -from $block_held -to $block_taken

# A sample, its reference flag and tag and the reference count are held while the sample toggle crosses.
set sample_held [get_cells {u_smp_capture.sample_data* u_smp_capture.sample_ref* u_smp_capture.sample_tag* u_smp_capture.ref_count*}]
set sample_taken [get_cells {u_smp_capture.stream_i* u_smp_capture.stream_q* u_smp_capture.stream_mark* u_smp_capture.stream_tag* u_smp_capture.stream_ref_count*}]
set_max_delay $core_period -ignore_clock_latency -from $sample_held -to $sample_taken
set_false_path -hold -from $sample_held -to $sample_taken

# Core to sample side
# START's two-bit Gray sequence number enters a two-flop synchronizer in clk_smp.
set_max_delay 83.333 -ignore_clock_latency -from [get_cells u_search_ctrl.start_seq*] -to [get_cells u_smp_capture.u_start_sync.meta*]
set_false_path -hold -from [get_cells u_search_ctrl.start_seq*] -to [get_cells u_smp_capture.u_start_sync.meta*]

# Bus to core
# The command and read request toggles enter a two-flop synchronizer in clk_core.
set request_toggles [get_cells {u_ahb_regs.command_toggle* u_ahb_regs.read_toggle*}]
set_max_delay $core_period -ignore_clock_latency -from $request_toggles -to [get_cells u_ahb_regs.u_request_sync.meta*]
set_false_path -hold -from $request_toggles -to [get_cells u_ahb_regs.u_request_sync.meta*]

# Command settings, command bits, read index and bank address are held from the toggle until its echo, and
# the core loads them when the synchronized toggle changes.
set request_held [get_cells {u_ahb_regs.command_settings* u_ahb_regs.command_bits* u_ahb_regs.read_index* u_ahb_regs.read_bank_addr*}]
set request_taken [get_cells {u_ahb_regs.cfg* u_ahb_regs.cmd_start* u_ahb_regs.cmd_stop* u_ahb_regs.rd_index* u_ahb_regs.rd_bank_addr*}]
set_max_delay $core_period -ignore_clock_latency -from $request_held -to $request_taken
set_false_path -hold -from $request_held -to $request_taken

# Core to bus
# The command and read echoes and the five event toggles enter two-flop synchronizers in hclk.
set echoes [get_cells {u_ahb_regs.command_reply* u_ahb_regs.read_reply*}]
set_max_delay 20.0 -ignore_clock_latency -from $echoes -to [get_cells u_ahb_regs.u_echo_sync.meta*]
set_false_path -hold -from $echoes -to [get_cells u_ahb_regs.u_echo_sync.meta*]
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_ahb_regs.event_toggle*] -to [get_cells u_ahb_regs.u_event_sync.meta*]
set_false_path -hold -from [get_cells u_ahb_regs.event_toggle*] -to [get_cells u_ahb_regs.u_event_sync.meta*]

# Read data is held from the read echo until the next read, and the bus side loads it once the echo has
# passed its synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_ahb_regs.read_data*] -to [get_cells u_ahb_regs.ahb_hrdata*]
set_false_path -hold -from [get_cells u_ahb_regs.read_data*] -to [get_cells u_ahb_regs.ahb_hrdata*]
