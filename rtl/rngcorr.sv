// Herneshaw-RNG ranging correlator
module rngcorr
  import rngcorr_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_epoch,
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  // The half-overlap assertion is disabled by the sample-side reset
  /* verilator lint_off SYNCASYNCNET */
  logic smp_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic smp_xing_rst_n;
  logic core_xing_rst_n;
  logic bus_rst_core_n;
  logic both_rst_n;
  logic bridge_rst_n;

  assign both_rst_n = rst_smp_n & rst_core_n;
  assign bridge_rst_n = hresetn & rst_core_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_smp_reset (
    .clk(clk_smp),
    .rst_n_in(rst_smp_n),
    .test_mode(test_mode),
    .rst_n_out(smp_rst_n)
  );

  // The crossings between sample side and core clear on either reset
  reset_sync u_smp_xing_reset (
    .clk(clk_smp),
    .rst_n_in(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_xing_rst_n)
  );

  reset_sync u_core_xing_reset (
    .clk(clk_core),
    .rst_n_in(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_xing_rst_n)
  );

  // The core side of the register bridge clears on either the core or the bus reset.
  // One synchronizer for both keeps the bridge flops on a single reset net.
  reset_sync u_bus_core_reset (
    .clk(clk_core),
    .rst_n_in(bridge_rst_n),
    .test_mode(test_mode),
    .rst_n_out(bus_rst_core_n)
  );

  // Sample side and sample buffer
  logic        smp_buf_men;
  logic        smp_buf_wen;
  logic [7:0]  smp_buf_addr;
  logic [31:0] smp_buf_din;
  logic        smp_write_half;
  logic [1:0]  start_seq;
  logic        smp_up;
  logic        block_ready;
  logic        block_half;
  logic        block_ok;
  logic        stream_valid;
  logic signed [7:0] stream_i;
  logic signed [7:0] stream_q;
  logic        stream_ref;
  // Tracking counts samples from the reference sample and needs no block marks
  /* verilator lint_off UNUSEDSIGNAL */
  logic        stream_block_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] stream_ref_count;

  smp_capture u_smp_capture (
    .clk_smp(clk_smp),
    .smp_rst_n(smp_rst_n),
    .smp_xing_rst_n(smp_xing_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .buf_men(smp_buf_men),
    .buf_wen(smp_buf_wen),
    .buf_addr(smp_buf_addr),
    .buf_din(smp_buf_din),
    .write_half(smp_write_half),
    .clk_core(clk_core),
    .core_xing_rst_n(core_xing_rst_n),
    .start_seq(start_seq),
    .smp_up(smp_up),
    .block_ready(block_ready),
    .block_half(block_half),
    .block_ok(block_ok),
    .stream_valid(stream_valid),
    .stream_i(stream_i),
    .stream_q(stream_q),
    .stream_ref(stream_ref),
    .stream_block_start(stream_block_start),
    .stream_ref_count(stream_ref_count)
  );

  logic        replay_buf_men;
  logic        replay_buf_ren;
  logic [7:0]  replay_buf_addr;
  logic [31:0] replay_buf_dout;

  sram_sample_2p u_sample_buf (
    .a_clk(clk_smp),
    .a_men(smp_buf_men),
    .a_wen(smp_buf_wen),
    .a_addr(smp_buf_addr),
    .a_din(smp_buf_din),
    .b_clk(clk_core),
    .b_men(replay_buf_men),
    .b_ren(replay_buf_ren),
    .b_addr(replay_buf_addr),
    .b_dout(replay_buf_dout)
  );

  // Replay reader
  logic                    replay_start;
  logic                    replay_half;
  logic                    replay_abort;
  logic                    reader_busy;
  logic                    reader_half;
  logic                    ahead_valid;
  logic                    ahead_capture;
  logic                    ahead_complete;
  logic                    band_valid;
  logic [SLICES-1:0][BANDS-1:0] band_capture;
  logic [BANDS-1:0][15:0]  band_sample;

  replay_reader u_replay_reader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(replay_start),
    .half(replay_half),
    .abort(replay_abort),
    .buf_men(replay_buf_men),
    .buf_ren(replay_buf_ren),
    .buf_addr(replay_buf_addr),
    .buf_dout(replay_buf_dout),
    .busy(reader_busy),
    .busy_half(reader_half),
    .ahead_valid(ahead_valid),
    .ahead_capture(ahead_capture),
    .ahead_complete(ahead_complete),
    .band_valid(band_valid),
    .band_capture(band_capture),
    .band_sample(band_sample)
  );

  // Regional clock gates, each behind a retiming flop beside it
  logic                lane_enable;
  logic [LANES-1:0]    dump_enable;
  logic                code_enable;
  logic [LANES-1:0]    lane_enable_retimed;
  logic [LANES-1:0]    dump_enable_retimed;
  logic                code_enable_retimed;
  logic [LANES-1:0]    clk_lane;
  logic [LANES-1:0]    clk_dump;
  logic                clk_code;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_enable_retimed <= '0;
      dump_enable_retimed <= '0;
      code_enable_retimed <= 1'b0;
    end else begin
      lane_enable_retimed <= {LANES{lane_enable}};
      dump_enable_retimed <= dump_enable;
      code_enable_retimed <= code_enable;
    end
  end

  clock_gate u_gate_lane0 (.clk(clk_core), .enable(lane_enable_retimed[0]), .scan_en(scan_en), .gclk(clk_lane[0]));
  clock_gate u_gate_lane1 (.clk(clk_core), .enable(lane_enable_retimed[1]), .scan_en(scan_en), .gclk(clk_lane[1]));
  clock_gate u_gate_lane2 (.clk(clk_core), .enable(lane_enable_retimed[2]), .scan_en(scan_en), .gclk(clk_lane[2]));
  clock_gate u_gate_lane3 (.clk(clk_core), .enable(lane_enable_retimed[3]), .scan_en(scan_en), .gclk(clk_lane[3]));
  clock_gate u_gate_lane4 (.clk(clk_core), .enable(lane_enable_retimed[4]), .scan_en(scan_en), .gclk(clk_lane[4]));
  clock_gate u_gate_lane5 (.clk(clk_core), .enable(lane_enable_retimed[5]), .scan_en(scan_en), .gclk(clk_lane[5]));
  clock_gate u_gate_lane6 (.clk(clk_core), .enable(lane_enable_retimed[6]), .scan_en(scan_en), .gclk(clk_lane[6]));
  clock_gate u_gate_lane7 (.clk(clk_core), .enable(lane_enable_retimed[7]), .scan_en(scan_en), .gclk(clk_lane[7]));
  clock_gate u_gate_dump0 (.clk(clk_core), .enable(dump_enable_retimed[0]), .scan_en(scan_en), .gclk(clk_dump[0]));
  clock_gate u_gate_dump1 (.clk(clk_core), .enable(dump_enable_retimed[1]), .scan_en(scan_en), .gclk(clk_dump[1]));
  clock_gate u_gate_dump2 (.clk(clk_core), .enable(dump_enable_retimed[2]), .scan_en(scan_en), .gclk(clk_dump[2]));
  clock_gate u_gate_dump3 (.clk(clk_core), .enable(dump_enable_retimed[3]), .scan_en(scan_en), .gclk(clk_dump[3]));
  clock_gate u_gate_dump4 (.clk(clk_core), .enable(dump_enable_retimed[4]), .scan_en(scan_en), .gclk(clk_dump[4]));
  clock_gate u_gate_dump5 (.clk(clk_core), .enable(dump_enable_retimed[5]), .scan_en(scan_en), .gclk(clk_dump[5]));
  clock_gate u_gate_dump6 (.clk(clk_core), .enable(dump_enable_retimed[6]), .scan_en(scan_en), .gclk(clk_dump[6]));
  clock_gate u_gate_dump7 (.clk(clk_core), .enable(dump_enable_retimed[7]), .scan_en(scan_en), .gclk(clk_dump[7]));
  clock_gate u_gate_code (.clk(clk_core), .enable(code_enable_retimed), .scan_en(scan_en), .gclk(clk_code));

  // Code generator, feeder and code bank
  logic        gen_start;
  logic        gen_advance;
  logic        gen_busy;
  logic        gen_request;
  logic [7:0]  gen_slot;
  logic [63:0] gen_data;
  logic        gen_ack;
  logic        shadow_load;
  logic [15:0] shadow_base;
  logic        handover;
  logic        code_men;
  logic        code_wen;
  logic        code_ren;
  logic [7:0]  code_addr;
  logic [63:0] code_din;
  logic [63:0] code_dout;
  logic        active_bit;
  logic        shadow_bit;
  logic        shadow_shift;
  cfg_t        cfg;

  code_generator u_code_generator (
    .clk(clk_code),
    .rst_n(core_rst_n),
    .start(gen_start),
    .chip_offset(cfg.code_offset[19:2]),
    .advance(gen_advance),
    .write_request(gen_request),
    .write_slot(gen_slot),
    .write_data(gen_data),
    .write_ack(gen_ack),
    .busy(gen_busy)
  );

  code_feeder u_code_feeder (
    .clk(clk_code),
    .rst_n(core_rst_n),
    .shadow_load(shadow_load),
    .shadow_base(shadow_base),
    .handover(handover),
    .gen_request(gen_request),
    .gen_slot(gen_slot),
    .gen_data(gen_data),
    .gen_ack(gen_ack),
    .bank_men(code_men),
    .bank_wen(code_wen),
    .bank_ren(code_ren),
    .bank_addr(code_addr),
    .bank_din(code_din),
    .bank_dout(code_dout),
    .active_bit(active_bit),
    .shadow_bit(shadow_bit),
    .shadow_shift(shadow_shift)
  );

  sram_code_1p u_code_bank (
    .clk(clk_code),
    .men(code_men),
    .wen(code_wen),
    .ren(code_ren),
    .addr(code_addr),
    .din(code_din),
    .dout(code_dout)
  );

  // Correlator array
  logic                                  chain_shift;
  // Slice 0 ends both lines
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]                     tap_first;
  logic [SLICES-1:0]                     shadow_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES:0][LANES-1:0][2*ACC_BITS-1:0] chain;

  assign chain[0] = '0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic tap_next;
    logic shadow_next;
    logic load_next;

    if (s == SLICES - 1) begin : g_top
      assign tap_next = active_bit;
      assign shadow_next = shadow_bit;
      assign load_next = active_bit;
    end else begin : g_inner
      assign tap_next = tap_first[s+1];
      assign shadow_next = shadow_first[s+1];
      assign load_next = shadow_first[s+1];
    end

    corr_slice u_slice (
      .clk_lane(clk_lane),
      .rst_n(core_rst_n),
      .band_sample(band_sample),
      .capture(band_capture[s]),
      .tap_next(tap_next),
      .shadow_next(shadow_next),
      .load_next(load_next),
      .shadow_shift(shadow_shift),
      .chain_shift(chain_shift),
      .chain_in(chain[s]),
      .chain_out(chain[s+1]),
      .tap_first(tap_first[s]),
      .shadow_first(shadow_first[s])
    );
  end

  // Dump, accumulator banks and peak search
  logic [5:0]                dump_step;
  logic [5:0]                dump_step_next;
  logic [8:0]                dump_base;
  logic                      dump_write_mode;
  logic                      dump_busy;
  logic                      peak_read;
  logic [7:0]                peak_word;
  logic [LANES-1:0]          back_read;
  logic [LANES-1:0]          back_hold;
  logic [7:0]                back_word;
  logic [LANES-1:0][31:0]    bank_data;
  logic                      peak_start;
  logic                      peak_abort;
  logic                      peak_clock_request;
  logic                      peak_done;
  logic [31:0]               peak_value;
  logic [10:0]               peak_hyp;

  for (genvar l = 0; l < LANES; l++) begin : u_acc_bank
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] dout;

    dump_rmw u_dump (
      .clk(clk_dump[l]),
      .clk_core(clk_core),
      .rst_n(core_rst_n),
      .step_next(dump_step_next),
      .base_word(dump_base),
      .write_mode(dump_write_mode),
      .chain_value(chain[SLICES][l]),
      .peak_read(peak_read),
      .peak_word(peak_word),
      .back_read(back_read[l]),
      .back_word(back_word),
      .bank_men(men),
      .bank_wen(wen),
      .bank_ren(ren),
      .bank_addr(addr),
      .bank_din(din),
      .bank_dout(dout),
      .read_data(bank_data[l])
    );

    sram_acc_1p u_sram (
      .clk(clk_dump[l]),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .dout(dout)
    );
  end

  peak_search u_peak_search (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(peak_start),
    .abort(peak_abort),
    .dump_busy(dump_busy),
    .clock_request(peak_clock_request),
    .read(peak_read),
    .word(peak_word),
    .read_data(bank_data),
    .done(peak_done),
    .peak_value(peak_value),
    .peak_hyp(peak_hyp)
  );

  // Control, tracking, results and registers
  logic        cmd_start;
  logic        cmd_stop;
  logic        rd_req;
  logic [4:0]  rd_index;
  logic [10:0] rd_bank_addr;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        track_arm;
  logic        track_stop;
  logic [31:0] track_start_n;
  logic [10:0] track_start_hyp;
  logic        tracking;
  logic [17:0] x_int;
  // TRACK_PHASE shows the upper half of the fraction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] x_frac;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] prompt_power;
  logic        epoch_valid;
  logic [63:0] epoch_record;
  logic        peak_valid;
  logic [63:0] peak_record;
  logic        record_lost;
  logic        ev_dwell_done;
  logic        ev_tracking;
  logic        ev_overrun;
  logic        ev_sample_lost;

  search_ctrl u_search_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .xing_rst_n(core_xing_rst_n),
    .cmd_start(cmd_start),
    .cmd_stop(cmd_stop),
    .cfg(cfg),
    .start_seq(start_seq),
    .smp_up(smp_up),
    .block_ready(block_ready),
    .block_half(block_half),
    .block_ok(block_ok),
    .stream_ref(stream_ref),
    .stream_ref_count(stream_ref_count),
    .replay_start(replay_start),
    .replay_half(replay_half),
    .replay_abort(replay_abort),
    .ahead_valid(ahead_valid),
    .ahead_capture(ahead_capture),
    .ahead_complete(ahead_complete),
    .gen_start(gen_start),
    .gen_advance(gen_advance),
    .gen_busy(gen_busy),
    .shadow_load(shadow_load),
    .shadow_base(shadow_base),
    .handover(handover),
    .chain_shift(chain_shift),
    .dump_step(dump_step),
    .dump_step_next(dump_step_next),
    .dump_base(dump_base),
    .dump_write_mode(dump_write_mode),
    .dump_busy(dump_busy),
    .peak_start(peak_start),
    .peak_abort(peak_abort),
    .peak_done(peak_done),
    .peak_value(peak_value),
    .peak_hyp(peak_hyp),
    .peak_read(peak_read),
    .peak_clock_request(peak_clock_request),
    .back_read(back_read),
    .back_word(back_word),
    .back_hold(back_hold),
    .bank_data(bank_data),
    .lane_enable(lane_enable),
    .dump_enable(dump_enable),
    .code_enable(code_enable),
    .track_arm(track_arm),
    .track_stop(track_stop),
    .track_start_n(track_start_n),
    .track_start_hyp(track_start_hyp),
    .tracking(tracking),
    .x_int(x_int),
    .x_frac_high(x_frac[23:12]),
    .prompt_power(prompt_power),
    .peak_valid(peak_valid),
    .peak_record(peak_record),
    .rd_req(rd_req),
    .rd_index(rd_index),
    .rd_bank_addr(rd_bank_addr),
    .rd_ack(rd_ack),
    .rd_data(rd_data),
    .ev_dwell_done(ev_dwell_done),
    .ev_tracking(ev_tracking),
    .ev_overrun(ev_overrun),
    .ev_sample_lost(ev_sample_lost)
  );

  track_loop u_track_loop (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .stop(track_stop),
    .arm(track_arm),
    .start_n(track_start_n),
    .start_hyp(track_start_hyp),
    .stream_valid(stream_valid),
    .stream_i(stream_i),
    .stream_q(stream_q),
    .stream_ref(stream_ref),
    .tracking(tracking),
    .x_int(x_int),
    .x_frac(x_frac),
    .prompt_power(prompt_power),
    .epoch_valid(epoch_valid),
    .epoch_record(epoch_record)
  );

  range_out u_range_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .peak_valid(peak_valid),
    .peak_record(peak_record),
    .epoch_valid(epoch_valid),
    .epoch_record(epoch_record),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_epoch(res_epoch),
    .record_lost(record_lost)
  );

  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .bus_rst_core_n(bus_rst_core_n),
    .cmd_start(cmd_start),
    .cmd_stop(cmd_stop),
    .cfg(cfg),
    .rd_req(rd_req),
    .rd_index(rd_index),
    .rd_bank_addr(rd_bank_addr),
    .rd_ack(rd_ack),
    .rd_data(rd_data),
    .ev_dwell_done(ev_dwell_done),
    .ev_tracking(ev_tracking),
    .ev_overrun(ev_overrun),
    .ev_sample_lost(ev_sample_lost),
    .ev_record_lost(record_lost)
  );

`ifndef SYNTHESIS
  // A simulation from a random state can run before the first core reset, and
  // the simulator clears asynchronously only at the next clock edge, so the
  // checks wait for a reset and also look at the pin.
  bit core_reset_seen;
  logic checks_on;

  initial core_reset_seen = 1'b0;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_seen <= 1'b1;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign checks_on = core_reset_seen && core_rst_n && rst_core_n;

  // Gated edges: a lane edge exactly when the array needs one, and a dump
  // edge exactly from a dump's first step to its last write
  logic lane_need;
  logic dump_need;

  assign lane_need = band_valid || band_capture[0][0] || chain_shift || shadow_shift;
  assign dump_need = dump_step != 6'd0;

  lane_edges: assert property (@(posedge clk_core) disable iff (!checks_on)
    lane_enable_retimed == {LANES{lane_need}})
    else $error("lane gate enable differs from the array's activity");

  replay_first_edge: assert property (@(posedge clk_core) disable iff (!checks_on)
    (band_valid && band_capture[0][0] && !$past(lane_need)) |-> (lane_enable_retimed[0] && !$past(lane_enable_retimed[0])))
    else $error("first gated lane edge is not the replay's first");

  for (genvar l = 0; l < LANES; l++) begin : g_dump_check
    dump_edges: assert property (@(posedge clk_core) disable iff (!checks_on)
      ($past(peak_clock_request, 2) == 1'b0 && $past(back_hold[l], 2) == 1'b0 && $past(core_rst_n, 2) == 1'b1)
        |-> (dump_enable_retimed[l] == dump_need))
      else $error("dump gate enable differs from the dump's steps");

    dump_last_edge: assert property (@(posedge clk_core) disable iff (!checks_on)
      (dump_step == 6'(DUMP_STEPS) && !$past(peak_clock_request) && !$past(back_hold[l]))
        |-> dump_enable_retimed[l] && !dump_enable[l])
      else $error("last gated dump edge is not the dump's last write");
  end

  // One access a cycle on each bank port
  bank_port_single: assert property (@(posedge clk_core) disable iff (!checks_on)
    !(dump_busy && (peak_read || back_read != '0)) && !(peak_read && back_read != '0) && $onehot0(back_read))
    else $error("two requests for one bank slot");

  // The core never replays the half that the sample side is writing
  replay_half_free: assert property (@(posedge clk_smp) disable iff (!smp_rst_n || !checks_on)
    smp_buf_wen |-> !(reader_busy && reader_half == smp_write_half))
    else $error("replay overlaps the sample half being written");
`endif

endmodule
