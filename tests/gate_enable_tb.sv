// Unit bench of the regional clock gates on the whole block: the first gated lane edge of a
// replay is the replay's first, and the last gated dump edge is the dump's last write
`timescale 1ns/1ps
module gate_enable_tb;
  import rngcorr_pkg::*;

  localparam real CORE_PERIOD_NS = 7.14;
  `include "rngcorr_harness.svh"

  // Samples
  always @(posedge clk_smp) begin
    smp_i <= 8'($urandom);
    smp_q <= 8'($urandom);
  end

  // Gated edges seen at each core edge
  int lane_edges = 0;
  int dump_edges = 0;
  int lane_seen = 0;
  int dump_seen = 0;

  always @(posedge dut.clk_lane[0]) lane_edges++;
  always @(posedge dut.clk_dump[0]) dump_edges++;

  // The cycle before each core edge, and whether that edge was gated through
  bit lane_edge;
  bit dump_edge;
  bit last_lane_edge;
  bit last_dump_edge;
  bit need_first;
  bit need_lane;
  bit need_last_write;
  bit need_first_dump;
  bit other_dump;
  bit last_was_dump_end;
  bit [1:0] last_other;
  int first_edges_checked = 0;
  int last_edges_checked = 0;

  always @(negedge clk_core) begin
    lane_edge = lane_edges != lane_seen;
    dump_edge = dump_edges != dump_seen;
    lane_seen = lane_edges;
    dump_seen = dump_edges;
    if (rst_core_n && dut.core_rst_n) begin
      // A replay's first sample: its edge is gated through, and a replay after a pause opens the lane clock
      if (need_first) begin
        check(lane_edge, "replay's first edge reaches the lanes");
        if (!last_lane_edge) first_edges_checked++;
      end
      if (lane_edge && !last_lane_edge) begin
        check(need_lane, "lane clock starts on an edge the array needs");
      end
      // The dump's last write: that edge passes and the next one does not, unless another reader holds the gate
      if (need_last_write) begin
        check(dump_edge, "dump's last write edge reaches the bank");
      end
      if (last_was_dump_end && !other_dump) begin
        check(!dump_edge, "dump clock stops after the dump's last write");
        last_edges_checked++;
      end
      if (dump_edge && !last_dump_edge && !other_dump) begin
        check(need_first_dump, "dump clock starts at the dump's first step");
      end
    end
    last_lane_edge = lane_edge;
    last_dump_edge = dump_edge;
    last_was_dump_end = need_last_write;
    need_first = dut.band_valid && dut.band_capture;
    need_lane = dut.band_valid || dut.band_capture || dut.chain_shift || dut.shadow_shift;
    need_last_write = dut.dump_step == 6'(DUMP_STEPS);
    need_first_dump = dut.dump_step == 6'd1;
    other_dump = dut.peak_clock_request || dut.back_hold[0] || last_other[0] || last_other[1];
    last_other[1] = last_other[0];
    last_other[0] = dut.peak_clock_request || dut.back_hold[0];
  end

  // Records
  int peaks = 0;
  always @(posedge clk_core) begin
    if (res_valid && res_data[63:62] == REC_PEAK) peaks++;
  end

  logic [31:0] value;
  int          replays;

  initial begin
    // A failing run here fails many checks a cycle, so only the first ten are shown. Bus
    // responses are left to the other benches.
    failures_shown = 10;
    bus_timeout = 2000;
    check_responses = 1'b0;
    #500ns;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    smp_valid = 1'b1;
    #1us;

    // One-sweep dwells, continuous search
    write_reg(12'h010, 32'd1);
    write_reg(12'h004, 32'd1);
    write_reg(12'h00C, 32'd12345);
    write_reg(12'h008, 32'd1);

    // Two dwells, and a bank read while replays run
    #150us;
    write_reg(12'h028, 32'd77);
    read_reg(12'h058, value);
    #60us;
    read_reg(12'h060, value);
    replays = value;
    $display("replays %0d", value);
    check(value >= 64, "replays run back to back");
    read_reg(12'h068, value);
    $display("most cycles a block %0d", value);
    check(value != 0 && value <= 2987, "ten replays fit a block");

    // Stop: the gates close once the dump drains; a bank read still completes
    write_reg(12'h008, 32'd2);
    #5us;
    begin
      int before_lane;
      int before_dump;
      before_lane = lane_edges;
      before_dump = dump_edges;
      #20us;
      check(lane_edges == before_lane && dump_edges == before_dump, "no gated edges while idle");
    end
    write_reg(12'h028, 32'd1234);
    read_reg(12'h058, value);
    read_reg(12'h040, value);
    check(value[1:0] == 2'd0, "idle after STOP");

    check(peaks >= replays / WINDOWS, "a peak record after each dwell");
    check(first_edges_checked >= 2, "replay starts after a pause were seen");
    check(last_edges_checked >= 20, "dump ends were seen");
    $display("first edges checked %0d, dump ends checked %0d, peaks %0d", first_edges_checked,
             last_edges_checked, peaks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gate_enable_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gate_enable_tb timed out");
  end

endmodule
