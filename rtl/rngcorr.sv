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

  assign both_rst_n = rst_smp_n & rst_core_n;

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

  // The crossings between sample side and core clear on either reset. The sample
  // side clears at once. The core side clears at once with the core, and on a
  // clk_core edge with rst_smp_n alone, so that the core sees the loss of the
  // sample side at one edge.
  reset_sync u_smp_xing_reset (
    .clk(clk_smp),
    .rst_n_in(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_xing_rst_n)
  );

  reset_sync_shared u_core_xing_reset (
    .clk(clk_core),
    .rst_own_n(rst_core_n),
    .rst_other_n(rst_smp_n),
    .test_mode(test_mode),
    .rst_n_out(core_xing_rst_n)
  );

  // The core side of the register bridge clears at once with the core, and on a
  // clk_core edge with hresetn alone, so that no core register takes a command
  // or a read from it while the bus reset arrives.
  reset_sync_shared u_bus_core_reset (
    .clk(clk_core),
    .rst_own_n(rst_core_n),
    .rst_other_n(hresetn),
    .test_mode(test_mode),
    .rst_n_out(bus_rst_core_n)
  );

  // Unit gate clocks
  logic                replay_enable;
  logic [1:0]          replay_settle;
  logic                band_capture_any;
  logic                clk_replay;
  logic [BANDS-1:0]    clk_band;
  logic [LANES-1:0]    rmw_enable;
  logic [LANES-1:0]    clk_rmw;
  logic                result_enable;
  logic                result_arrived;
  logic                clk_result;
  logic                peak_enable;
  logic [2:0]          peak_settle;
  logic                clk_peak;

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
    .b_clk(clk_replay),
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
  logic                    reader_pipe_busy;
  logic                    ahead_valid;
  logic                    ahead_capture;
  logic                    ahead_complete;
  logic                    band_valid;
  // Each band's part is written on that band's own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [SLICES-1:0][BANDS-1:0] band_capture;
  logic [BANDS-1:0][15:0]  band_sample;
  /* verilator lint_on MULTIDRIVEN */

  replay_reader u_replay_reader (
    .clk(clk_replay),
    .clk_band(clk_band),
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
    .pipe_busy(reader_pipe_busy),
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
      .clk_core(clk_rmw[l]),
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
    .clk(clk_peak),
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
    .scan_en(scan_en),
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
    .rmw_enable(rmw_enable),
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
    .scan_en(scan_en),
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
    .clk(clk_result),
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
    .scan_en(scan_en),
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

  // Unit gates
  // Each drives whole units. The enables come straight from the units' own flops and from the
  // control flops ahead of them, with no retiming flop, and every gate stays open until the last
  // flop behind it has taken its last change, clears included.

  // The replay and band gates stay open while the pipeline or a band capture flag is busy, and
  // one edge more. After a core reset they stay open for three edges, in which the read word, the
  // sample and the band registers take up the sample buffer's output, which the reset does not
  // clear.
  assign band_capture_any = band_capture != '0;
  assign replay_enable = replay_start || reader_pipe_busy || band_capture_any || replay_settle != 2'd0;

  // The peak search's reduction follows the bank read data, which changes only at dump gate
  // edges, and the word pipeline trails the last read by six edges
  assign peak_enable = peak_start || peak_clock_request || peak_settle != 3'd0;

  // A record pushed into an empty FIFO waits a cycle there with res_valid low
  assign result_enable = peak_valid || epoch_valid || result_arrived || res_valid || res_epoch || record_lost;

  // Edges left after the last activity
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      replay_settle <= 2'd3;
      peak_settle <= '0;
      result_arrived <= 1'b0;
    end else begin
      if (reader_pipe_busy || band_capture_any) begin
        replay_settle <= 2'd1;
      end else if (replay_settle != 2'd0) begin
        replay_settle <= replay_settle - 2'd1;
      end
      if (peak_start || peak_clock_request || dump_enable_retimed != '0) begin
        peak_settle <= 3'd7;
      end else if (peak_settle != 3'd0) begin
        peak_settle <= peak_settle - 3'd1;
      end
      result_arrived <= peak_valid || epoch_valid;
    end
  end

  clock_gate u_gate_replay (.clk(clk_core), .enable(replay_enable), .scan_en(scan_en), .gclk(clk_replay));
  clock_gate u_gate_band0 (.clk(clk_core), .enable(replay_enable), .scan_en(scan_en), .gclk(clk_band[0]));
  clock_gate u_gate_band1 (.clk(clk_core), .enable(replay_enable), .scan_en(scan_en), .gclk(clk_band[1]));
  clock_gate u_gate_band2 (.clk(clk_core), .enable(replay_enable), .scan_en(scan_en), .gclk(clk_band[2]));
  clock_gate u_gate_band3 (.clk(clk_core), .enable(replay_enable), .scan_en(scan_en), .gclk(clk_band[3]));
  clock_gate u_gate_rmw0 (.clk(clk_core), .enable(rmw_enable[0]), .scan_en(scan_en), .gclk(clk_rmw[0]));
  clock_gate u_gate_rmw1 (.clk(clk_core), .enable(rmw_enable[1]), .scan_en(scan_en), .gclk(clk_rmw[1]));
  clock_gate u_gate_rmw2 (.clk(clk_core), .enable(rmw_enable[2]), .scan_en(scan_en), .gclk(clk_rmw[2]));
  clock_gate u_gate_rmw3 (.clk(clk_core), .enable(rmw_enable[3]), .scan_en(scan_en), .gclk(clk_rmw[3]));
  clock_gate u_gate_rmw4 (.clk(clk_core), .enable(rmw_enable[4]), .scan_en(scan_en), .gclk(clk_rmw[4]));
  clock_gate u_gate_rmw5 (.clk(clk_core), .enable(rmw_enable[5]), .scan_en(scan_en), .gclk(clk_rmw[5]));
  clock_gate u_gate_rmw6 (.clk(clk_core), .enable(rmw_enable[6]), .scan_en(scan_en), .gclk(clk_rmw[6]));
  clock_gate u_gate_rmw7 (.clk(clk_core), .enable(rmw_enable[7]), .scan_en(scan_en), .gclk(clk_rmw[7]));
  clock_gate u_gate_peak (.clk(clk_core), .enable(peak_enable), .scan_en(scan_en), .gclk(clk_peak));
  clock_gate u_gate_result (.clk(clk_core), .enable(result_enable), .scan_en(scan_en), .gclk(clk_result));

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

  // Unit and group gates: whenever a gate is closed, no flop behind it would have changed at
  // that edge. Each steady term is the next state of the flops behind a gate, compared with
  // their present state. The reader's terms compare with === because the sample buffer's read
  // port is unknown after reset until its first read, and an unknown word that stays unknown
  // is no change.
  logic             reader_steady;
  logic [BANDS-1:0] band_steady;
  logic [LANES-1:0] rmw_steady;
  logic             result_steady;
  logic             peak_steady;
  logic [5:0]       groups_steady;

  always_comb begin
    automatic logic       issue = u_replay_reader.issue;
    automatic logic [7:0] index = u_replay_reader.index;
    automatic logic [5:1] valid_pipe = u_replay_reader.valid_pipe;
    automatic logic [4:1] first_pipe = u_replay_reader.first_pipe;
    automatic logic [5:1] last_pipe = u_replay_reader.last_pipe;
    automatic logic [3:1] odd_pipe = u_replay_reader.odd_pipe;
    automatic logic [31:0] read_word = u_replay_reader.read_word;
    automatic logic [15:0] sample = u_replay_reader.sample;

    reader_steady = !replay_start && !u_replay_reader.active && !replay_buf_men && !replay_buf_ren
                 && valid_pipe === {valid_pipe[4:1], issue}
                 && first_pipe === {first_pipe[3:1], issue && index == 8'd0}
                 && last_pipe === {last_pipe[4:1], issue && index == 8'hFF}
                 && odd_pipe === {odd_pipe[2:1], index[0]}
                 && read_word === replay_buf_dout
                 && sample === (odd_pipe[3] ? read_word[31:16] : read_word[15:0]);
    for (int b = 0; b < BANDS; b++) begin
      band_steady[b] = band_sample[b] === sample;
      for (int s = 0; s < SLICES; s++) begin
        band_steady[b] &= band_capture[s][b] === u_replay_reader.capture_next;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rmw_steady
    assign rmw_steady[l] = u_acc_bank[l].u_dump.step == dump_step_next && u_acc_bank[l].u_dump.base == dump_base
                        && u_acc_bank[l].u_dump.first_sweep == dump_write_mode;
  end

  always_comb begin
    automatic logic push_peak = u_range_out.push_peak;
    automatic logic push_epoch = u_range_out.push_epoch;

    result_steady = !push_peak && !push_epoch && !u_range_out.pop
                 && (!u_range_out.load || res_valid == (u_range_out.fill != 3'd0))
                 && res_epoch == epoch_valid
                 && record_lost == ((peak_valid && !push_peak) || (epoch_valid && !push_epoch));
  end

  // The peak search is idle and its reduction stages hold what their inputs give
  always_comb begin
    automatic logic [2:0][7:0]  word_pipe = u_peak_search.word_pipe;
    automatic logic [3:0][31:0] stage1_value = u_peak_search.stage1_value;
    automatic logic [3:0]       stage1_lane = u_peak_search.stage1_lane;
    automatic logic [1:0][31:0] stage2_value = u_peak_search.stage2_value;
    automatic logic [1:0][1:0]  stage2_lane = u_peak_search.stage2_lane;

    peak_steady = !peak_start && !u_peak_search.issuing && !peak_clock_request && u_peak_search.warm == 2'd0
               && !peak_done && u_peak_search.data_pipe == 3'd0 && !u_peak_search.stage1_valid
               && !u_peak_search.stage2_valid && !u_peak_search.stage3_valid
               && word_pipe == {word_pipe[1:0], peak_word} && u_peak_search.stage1_word == word_pipe[2]
               && u_peak_search.stage2_word == u_peak_search.stage1_word
               && u_peak_search.stage3_word == u_peak_search.stage2_word;
    for (int p = 0; p < 4; p++) begin
      if (bank_data[2*p] >= bank_data[2*p+1]) begin
        peak_steady &= stage1_value[p] == bank_data[2*p] && !stage1_lane[p];
      end else begin
        peak_steady &= stage1_value[p] == bank_data[2*p+1] && stage1_lane[p];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (stage1_value[2*p] >= stage1_value[2*p+1]) begin
        peak_steady &= stage2_value[p] == stage1_value[2*p] && stage2_lane[p] == {1'b0, stage1_lane[2*p]};
      end else begin
        peak_steady &= stage2_value[p] == stage1_value[2*p+1] && stage2_lane[p] == {1'b1, stage1_lane[2*p+1]};
      end
    end
    if (stage2_value[0] >= stage2_value[1]) begin
      peak_steady &= u_peak_search.stage3_value == stage2_value[0] && u_peak_search.stage3_lane == {1'b0, stage2_lane[0]};
    end else begin
      peak_steady &= u_peak_search.stage3_value == stage2_value[1] && u_peak_search.stage3_lane == {1'b1, stage2_lane[1]};
    end
  end

  // A group's registers load only under the conditions of their own always block. The
  // reference, set-up and report groups load at every edge that their gate passes, so their
  // enables must equal their conditions.
  always_comb begin
    groups_steady[0] = u_search_ctrl.reference_enable == u_search_ctrl.stream_ref;
    groups_steady[1] = u_search_ctrl.plan_enable
                    || !(u_search_ctrl.complete_now || u_search_ctrl.prefill_go || u_search_ctrl.accept_block
                         || u_search_ctrl.issue || u_search_ctrl.abort_replay || u_search_ctrl.end_now
                         || u_search_ctrl.start_now);
    groups_steady[2] = u_search_ctrl.dump_setup_enable == u_search_ctrl.dump_start;
    groups_steady[3] = u_search_ctrl.read_enable || !(rd_req || u_search_ctrl.back_pipe[2]);
    groups_steady[4] = u_search_ctrl.report_enable == u_search_ctrl.peak_report;
    groups_steady[5] = u_search_ctrl.statistics_enable
                    || !(u_search_ctrl.first_issue || u_search_ctrl.replay_counted || u_search_ctrl.max_greater
                         || u_search_ctrl.start_now);
  end

  replay_holds: assert property (@(posedge clk_core) disable iff (!checks_on)
    (!replay_enable && !scan_en) |-> (reader_steady && band_steady == '1))
    else $error("replay or band gate closed over a change");

  for (genvar l = 0; l < LANES; l++) begin : g_rmw_check
    rmw_holds: assert property (@(posedge clk_core) disable iff (!checks_on)
      (!rmw_enable[l] && !scan_en) |-> rmw_steady[l])
      else $error("dump_rmw gate closed over a change of the control copies");
  end

  peak_holds: assert property (@(posedge clk_core) disable iff (!checks_on)
    (!peak_enable && !scan_en) |-> peak_steady)
    else $error("peak search gate closed over a change");

  result_holds: assert property (@(posedge clk_core) disable iff (!checks_on)
    (!result_enable && !scan_en) |-> result_steady)
    else $error("result gate closed over a change");

  group_holds: assert property (@(posedge clk_core) disable iff (!checks_on)
    !scan_en |-> groups_steady == '1)
    else $error("search_ctrl group gate closed over a load");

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
