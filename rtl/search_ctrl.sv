// Search and hand-over control. After START the code bank is filled and the
// shadow line is loaded for the first replay; every searched block is then
// replayed ten times back to back, replay r testing window r mod W. The
// dump of a replay, the peak search after a dwell and the hand-over to
// tracking are scheduled from here, as are the regional clock-gate enables,
// which leave two cycles before the edge they open, and the enables of the
// dump_rmw gates. The core side of the register reads is answered here too.
// Register groups that load only on an event sit behind a gate of their own,
// enabled by the group's load conditions.
module search_ctrl
  import rngcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xing_rst_n,
  input  logic        scan_en,

  // Commands and configuration
  input  logic        cmd_start,
  input  logic        cmd_stop,
  // The tracking fields of the configuration belong to track_loop
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  start_seq,

  // Sample side
  input  logic        smp_up,
  input  logic        block_ready,
  input  logic        block_half,
  input  logic        block_ok,
  input  logic        stream_ref,
  input  logic [31:0] stream_ref_count,

  // Replay reader
  output logic        replay_start,
  output logic        replay_half,
  output logic        replay_abort,
  input  logic        ahead_valid,
  input  logic        ahead_capture,
  input  logic        ahead_complete,

  // Code generator and feeder
  output logic        gen_start,
  output logic        gen_advance,
  input  logic        gen_busy,
  output logic        shadow_load,
  output logic [15:0] shadow_base,
  output logic        handover,

  // Array and banks
  output logic        chain_shift,
  output logic [5:0]  dump_step,
  output logic [5:0]  dump_step_next,
  output logic [8:0]  dump_base,
  output logic        dump_write_mode,
  output logic        dump_busy,
  output logic        peak_start,
  output logic        peak_abort,
  input  logic        peak_done,
  input  logic [31:0] peak_value,
  input  logic [10:0] peak_hyp,
  input  logic        peak_read,
  input  logic        peak_clock_request,
  output logic [LANES-1:0]       back_read,
  output logic [7:0]             back_word,
  output logic [LANES-1:0]       back_hold,
  input  logic [LANES-1:0][31:0] bank_data,

  // Gate enables, two cycles ahead
  output logic                   lane_enable,
  output logic [LANES-1:0]       dump_enable,
  output logic                   code_enable,

  // Gate enables of the dump_rmw control copies, for the coming edge
  output logic [LANES-1:0]       rmw_enable,

  // Tracking
  output logic        track_arm,
  output logic        track_stop,
  output logic [31:0] track_start_n,
  output logic [10:0] track_start_hyp,
  input  logic        tracking,
  input  logic [17:0] x_int,
  input  logic [11:0] x_frac_high,
  input  logic [31:0] prompt_power,

  // Records, register reads and events
  output logic        peak_valid,
  output logic [63:0] peak_record,
  input  logic        rd_req,
  input  logic [4:0]  rd_index,
  input  logic [10:0] rd_bank_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  output logic        ev_dwell_done,
  output logic        ev_tracking,
  output logic        ev_overrun,
  output logic        ev_sample_lost
);

  localparam int WIN_BITS = $clog2(WINDOWS);
  localparam int PREFILL_CYCLES = 2 * CORRELATORS + 8;
  localparam int SHADOW_FIRST = 4;
  localparam int SHADOW_LAST = 2 * CORRELATORS + 3;
  localparam int CHAIN_LAST = 2 * SLICES - 1;
  localparam int DUMP_OWN_LAST = 2 * SLICES + 4;

  typedef enum logic [1:0] {
    ST_IDLE = 2'd0,
    ST_SEARCH = 2'd1,
    ST_TRACK = 2'd2
  } state_t;

  typedef struct packed {
    logic                valid;
    logic [WIN_BITS-1:0] window;
    logic                write_mode;
    logic                dwell_last;
    logic [23:0]         block;
    logic [15:0]         dwell;
    logic                overrun;
    logic [3:0]          index;
  } replay_info_t;

  // Window base in quarter chips, twice the first hypothesis
  function automatic logic [15:0] window_offset(input logic [WIN_BITS-1:0] window);
    return 16'(2 * CORRELATORS * 32'(window));
  endfunction

  // Hypotheses of a window below 2048, as bank words
  function automatic logic [5:0] window_words(input logic [WIN_BITS-1:0] window);
    int first;
    first = SLICES * int'(window);
    return (first + SLICES > BANK_WORDS) ? 6'(BANK_WORDS - first) : 6'(SLICES);
  endfunction

  state_t state;

  // Commands
  logic start_now;
  logic stop_now;
  logic lose_now;
  logic end_now;

  assign start_now = cmd_start && !cmd_stop;
  assign stop_now = cmd_stop;
  assign lose_now = state != ST_IDLE && !smp_up;
  assign end_now = start_now || stop_now || lose_now;

  // Search bookkeeping
  logic [2:0]          boot;
  logic                ref_ok;
  logic [7:0]          first_offset;
  logic [31:0]         ref_sample;
  logic                prep_ok;
  logic                prep_busy;
  logic [7:0]          prep_timer;
  logic                halt;
  logic                block_pending;
  logic                pending_half;
  logic                replaying;
  logic [7:0]          replay_timer;
  logic [3:0]          replays_left;
  logic                current_half;
  logic [23:0]         blocks_seen;
  logic [23:0]         plan_block;
  logic [WIN_BITS-1:0] window;
  logic [7:0]          sweep;
  logic [15:0]         dwell;
  logic                overrun_run;
  logic [WIN_BITS-1:0] saved_window;
  logic [7:0]          saved_sweep;
  logic [15:0]         saved_dwell;
  logic                saved_halt;
  logic                next_planned;
  replay_info_t        info_now;
  replay_info_t        info_done;
  logic [15:0]         timer_low;
  logic [15:0]         timer_high;
  logic                timer_wrap;

  // Peak and dump
  logic        dump_start;
  logic [LANES-1:0] dump_enable_last;
  logic [LANES-1:0] dump_enable_after;
  logic [5:0]  step_early;
  logic [5:0]  step_late;
  logic        peak_pending;
  logic        peak_running;
  logic [23:0] peak_block;
  logic [15:0] peak_dwell;
  logic        peak_overrun;
  logic [7:0]  shadow_timer;

  // Registers
  logic        found;
  logic [31:0] peak_value_q;
  logic [10:0] peak_hyp_q;
  logic [15:0] peak_dwell_q;
  logic [15:0] blocks_low;
  logic [15:0] blocks_high;
  logic        blocks_wrap;
  logic [15:0] replays_low;
  logic [15:0] replays_high;
  logic        replays_wrap;
  logic [15:0] updates_low;
  logic [15:0] updates_high;
  logic        updates_wrap;
  logic [6:0]  updates_step;
  logic        replay_counted;
  logic [31:0] max_candidate;
  logic        max_check;
  logic        max_greater;
  logic [31:0] stat_max_cycles;
  logic        tracking_seen;

  // Readback
  logic       back_pending;
  logic       back_issued;
  logic [2:0] back_bank;
  logic [1:0] back_warm;
  logic [2:0] back_pipe;
  logic       back_go;

  // A replay's dump counts it
  assign dump_start = ahead_complete && info_done.valid && !end_now;
  assign replay_counted = dump_start;
  assign updates_step = 7'({window_words(info_done.window), 3'd0});

  logic [8:0] dwell_length;
  assign dwell_length = (cfg.dwell == 8'd0) ? 9'd256 : {1'b0, cfg.dwell};

  // Replay issue
  logic accept_block;
  logic overrun_now;
  logic can_issue;
  logic first_issue;
  logic next_issue;
  logic issue;
  logic abort_replay;
  logic dwell_last_now;
  logic [WIN_BITS-1:0] window_after;
  logic [7:0]  sweep_after;
  logic [15:0] dwell_after;
  logic [3:0]  left_after;
  logic [23:0] block_now;
  logic [23:0] block_after;
  logic        prefill_go;
  logic        track_go;
  logic        complete_now;

  assign accept_block = block_ready && block_ok && state == ST_SEARCH && !halt && !end_now;
  assign overrun_now = accept_block && (replaying || block_pending);
  assign can_issue = state == ST_SEARCH && !halt && !end_now && !block_ready && !(peak_done && peak_running);
  assign first_issue = can_issue && !replaying && block_pending && prep_ok && !prep_busy;
  assign next_issue = can_issue && replaying && replay_timer == 8'hFF && replays_left != 4'd0;
  assign issue = first_issue || next_issue;
  assign complete_now = replaying && replay_timer == 8'hFF && !abort_replay;
  assign dwell_last_now = window == WIN_BITS'(WINDOWS - 1) && {1'b0, sweep} == dwell_length - 9'd1;
  assign window_after = (window == WIN_BITS'(WINDOWS - 1)) ? '0 : window + 1'b1;
  assign sweep_after = (window != WIN_BITS'(WINDOWS - 1)) ? sweep
                     : ({1'b0, sweep} == dwell_length - 9'd1) ? 8'd0 : sweep + 8'd1;
  assign dwell_after = dwell_last_now ? dwell + 16'd1 : dwell;
  assign left_after = first_issue ? 4'(REPLAYS_PER_BLOCK - 1) : replays_left - 4'd1;
  assign block_now = plan_block;
  assign block_after = (left_after == 4'd0) ? plan_block + 24'd1 : plan_block;
  assign track_go = peak_done && peak_running && state == ST_SEARCH && !end_now
                 && cfg.auto_track && peak_value >= cfg.threshold;
  assign abort_replay = replaying && (end_now || overrun_now || track_go);

  // The reader must not issue another sample in the cycle of the decision
  assign replay_abort = abort_replay;
  assign prefill_go = state == ST_SEARCH && !halt && !end_now && !block_ready && boot == 3'd0
                   && !gen_busy && ref_ok && !prep_ok && !prep_busy && !replaying;

  // Shadow base for a replay of a block and window
  function automatic logic [15:0] replay_base(input logic [7:0] block, input logic [WIN_BITS-1:0] win,
                                              input logic [1:0] quarter, input logic [7:0] first);
    return {14'd0, quarter} + {8'd0, first} + {block, 8'd0} + window_offset(win);
  endfunction

  always_ff @(posedge clk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      start_seq <= '0;
    end else if (start_now) begin
      start_seq <= {start_seq[0], !start_seq[1]};
    end
  end

  // Search sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      boot <= '0;
      ref_ok <= 1'b0;
      prep_ok <= 1'b0;
      prep_busy <= 1'b0;
      prep_timer <= '0;
      halt <= 1'b0;
      block_pending <= 1'b0;
      replaying <= 1'b0;
      replay_timer <= '0;
      timer_low <= '0;
      timer_high <= '0;
      timer_wrap <= 1'b0;
      replay_start <= 1'b0;
      gen_start <= 1'b0;
      gen_advance <= 1'b0;
      shadow_load <= 1'b0;
      handover <= 1'b0;
      track_arm <= 1'b0;
      track_stop <= 1'b0;
      ev_overrun <= 1'b0;
      ev_sample_lost <= 1'b0;
    end else begin
      replay_start <= 1'b0;
      gen_start <= 1'b0;
      gen_advance <= 1'b0;
      shadow_load <= 1'b0;
      handover <= 1'b0;
      track_arm <= 1'b0;
      track_stop <= 1'b0;
      ev_overrun <= 1'b0;
      ev_sample_lost <= 1'b0;

      if (boot != 3'd0) begin
        boot <= boot - 3'd1;
      end
      // The code gate opens two cycles after the state changes
      gen_start <= boot == 3'd3;

      // Block timer, in two halves with the carry decided a cycle ahead
      timer_low <= timer_low + 16'd1;
      timer_wrap <= timer_low == 16'hFFFE;
      if (timer_wrap) begin
        timer_high <= timer_high + 16'd1;
      end

      // Reference sample
      if (stream_ref && state == ST_SEARCH && !ref_ok) begin
        ref_ok <= 1'b1;
      end

      // Replay timing
      if (replaying) begin
        replay_timer <= replay_timer + 8'd1;
        handover <= replay_timer == 8'd2;
        shadow_load <= replay_timer == 8'd3 && next_planned;
        if (replay_timer == 8'hFF && replays_left == 4'd0) begin
          replaying <= 1'b0;
        end
      end

      // Shadow pre-fill
      if (prep_busy) begin
        prep_timer <= prep_timer + 8'd1;
        if (prep_timer == 8'(PREFILL_CYCLES)) begin
          prep_busy <= 1'b0;
          prep_ok <= 1'b1;
        end
      end
      if (prefill_go) begin
        shadow_load <= 1'b1;
        prep_busy <= 1'b1;
        prep_timer <= '0;
      end

      // Block ready
      if (accept_block) begin
        gen_advance <= blocks_seen != 24'd0;
        block_pending <= 1'b1;
        // Counts from 2, so that it holds the cycles to the end of a replay at its dump
        timer_low <= 16'd2;
        timer_high <= '0;
        timer_wrap <= 1'b0;
        if (plan_block != blocks_seen) begin
          prep_ok <= 1'b0;
        end
        if (overrun_now) begin
          ev_overrun <= 1'b1;
          prep_ok <= 1'b0;
        end
      end

      // Issue a replay
      if (issue) begin
        replay_start <= 1'b1;
        replaying <= 1'b1;
        replay_timer <= '0;
        if (first_issue) begin
          block_pending <= 1'b0;
        end
        if (dwell_last_now && !cfg.continuous) begin
          halt <= 1'b1;
          prep_ok <= 1'b0;
        end else begin
          prep_ok <= 1'b1;
        end
      end

      // Drop the replay in progress; its window is searched again
      if (abort_replay) begin
        replaying <= 1'b0;
        handover <= 1'b0;
        shadow_load <= 1'b0;
        halt <= saved_halt;
        prep_ok <= 1'b0;
      end

      // Hand-over to tracking at searched block B_end + 3
      if (track_go) begin
        state <= ST_TRACK;
        halt <= 1'b1;
        block_pending <= 1'b0;
        track_arm <= 1'b1;
      end else if (peak_done && peak_running && state == ST_SEARCH && !end_now && !cfg.continuous) begin
        state <= ST_IDLE;
      end

      // Commands and the loss of the sample side
      if (end_now) begin
        block_pending <= 1'b0;
        prep_busy <= 1'b0;
        prep_ok <= 1'b0;
        halt <= 1'b1;
        if (state == ST_TRACK) begin
          track_stop <= 1'b1;
        end
        state <= ST_IDLE;
      end
      if (lose_now) begin
        ev_sample_lost <= 1'b1;
      end
      if (start_now) begin
        boot <= 3'd6;
        ref_ok <= 1'b0;
        halt <= 1'b0;
        if (smp_up) begin
          state <= ST_SEARCH;
        end else begin
          ev_sample_lost <= 1'b1;
        end
      end
    end
  end

  // Reference sample copies
  logic reference_enable;
  logic clk_reference;

  assign reference_enable = stream_ref;

  clock_gate u_gate_reference (.clk(clk), .enable(reference_enable), .scan_en(scan_en), .gclk(clk_reference));

  // The gate opens exactly on stream_ref, so ref_sample needs no hold of its own
  always_ff @(posedge clk_reference or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample <= '0;
      first_offset <= '0;
    end else begin
      ref_sample <= stream_ref_count;
      if (state == ST_SEARCH && !ref_ok) begin
        first_offset <= 8'(-stream_ref_count[7:0]);
      end
    end
  end

  // Replay plan: blocks, windows, the issued and completed replays and the next shadow base
  logic plan_enable;
  logic clk_plan;

  assign plan_enable = complete_now || prefill_go || accept_block || issue || abort_replay || end_now;

  clock_gate u_gate_plan (.clk(clk), .enable(plan_enable), .scan_en(scan_en), .gclk(clk_plan));

  always_ff @(posedge clk_plan or negedge rst_n) begin
    if (!rst_n) begin
      pending_half <= 1'b0;
      replays_left <= '0;
      current_half <= 1'b0;
      replay_half <= 1'b0;
      blocks_seen <= '0;
      plan_block <= '0;
      window <= '0;
      sweep <= '0;
      dwell <= '0;
      overrun_run <= 1'b0;
      saved_window <= '0;
      saved_sweep <= '0;
      saved_dwell <= '0;
      saved_halt <= 1'b0;
      next_planned <= 1'b0;
      info_now <= '0;
      info_done <= '0;
      shadow_base <= '0;
    end else begin
      if (complete_now) begin
        info_done <= info_now;
      end
      if (prefill_go) begin
        shadow_base <= replay_base(plan_block[7:0], window, cfg.code_offset[1:0], first_offset);
      end

      if (accept_block) begin
        blocks_seen <= blocks_seen + 24'd1;
        pending_half <= block_half;
        plan_block <= blocks_seen;
        if (overrun_now) begin
          overrun_run <= 1'b1;
        end
      end

      if (issue) begin
        replay_half <= first_issue ? pending_half : current_half;
        current_half <= first_issue ? pending_half : current_half;
        replays_left <= left_after;
        info_now <= '{valid: 1'b1, window: window, write_mode: sweep == 8'd0, dwell_last: dwell_last_now,
                      block: block_now, dwell: dwell, overrun: overrun_run,
                      index: 4'(REPLAYS_PER_BLOCK - 1) - left_after};
        saved_window <= window;
        saved_sweep <= sweep;
        saved_dwell <= dwell;
        saved_halt <= halt;
        window <= window_after;
        sweep <= sweep_after;
        dwell <= dwell_after;
        if (dwell_last_now) begin
          overrun_run <= 1'b0;
        end
        plan_block <= block_after;
        if (dwell_last_now && !cfg.continuous) begin
          next_planned <= 1'b0;
        end else begin
          next_planned <= 1'b1;
          shadow_base <= replay_base(block_after[7:0], window_after, cfg.code_offset[1:0], first_offset);
        end
      end

      if (abort_replay) begin
        window <= saved_window;
        sweep <= saved_sweep;
        dwell <= saved_dwell;
        if (overrun_now) begin
          overrun_run <= 1'b1;
        end
      end

      if (end_now) begin
        info_done.valid <= 1'b0;
      end
      if (start_now) begin
        blocks_seen <= '0;
        plan_block <= '0;
        window <= '0;
        sweep <= '0;
        dwell <= '0;
        overrun_run <= 1'b0;
      end
    end
  end

  // Dump schedule: step_early runs two cycles ahead of dump_step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_early <= '0;
      step_late <= '0;
      dump_step <= '0;
      chain_shift <= 1'b0;
      peak_pending <= 1'b0;
      peak_running <= 1'b0;
      peak_start <= 1'b0;
      peak_abort <= 1'b0;
      shadow_timer <= '0;
      lane_enable <= 1'b0;
      dump_enable <= '0;
      dump_enable_last <= '0;
      dump_enable_after <= '0;
      code_enable <= 1'b0;
    end else begin
      peak_start <= 1'b0;
      peak_abort <= 1'b0;

      if (dump_start) begin
        step_early <= 6'd1;
        if (info_done.dwell_last) begin
          peak_pending <= 1'b1;
        end
      end else if (step_early == 6'(DUMP_STEPS)) begin
        step_early <= '0;
      end else if (step_early != 6'd0) begin
        step_early <= step_early + 6'd1;
      end
      step_late <= step_early;
      dump_step <= step_late;
      chain_shift <= step_late[0] && step_late >= 6'd3 && step_late <= 6'(CHAIN_LAST);

      // Peak search once the dwell's last dump is written
      if (peak_pending && dump_step == 6'(DUMP_STEPS)) begin
        peak_pending <= 1'b0;
        if (!end_now) begin
          peak_start <= 1'b1;
          peak_running <= 1'b1;
        end
      end
      if (peak_done) begin
        peak_running <= 1'b0;
      end
      if (end_now) begin
        peak_pending <= 1'b0;
        if (peak_running || peak_start) begin
          peak_abort <= 1'b1;
          peak_running <= 1'b0;
        end
      end

      // Shadow shifts run in steps 6 to 2N+5 after a shadow load
      if (shadow_load) begin
        shadow_timer <= 8'd1;
      end else if (shadow_timer == 8'(SHADOW_LAST)) begin
        shadow_timer <= '0;
      end else if (shadow_timer != 8'd0) begin
        shadow_timer <= shadow_timer + 8'd1;
      end

      // Enables for the edge two cycles on
      lane_enable <= ahead_valid || ahead_capture
                  || (step_early[0] && step_early >= 6'd3 && step_early <= 6'(CHAIN_LAST))
                  || (shadow_timer >= 8'(SHADOW_FIRST) && shadow_timer <= 8'(SHADOW_LAST));
      for (int l = 0; l < LANES; l++) begin
        dump_enable[l] <= step_early != 6'd0 || peak_clock_request || back_hold[l];
      end
      dump_enable_last <= dump_enable;
      dump_enable_after <= dump_enable_last;
      // A shadow load in flight keeps the code clock until its shift flag is low again
      code_enable <= state == ST_SEARCH || shadow_timer != 8'd0;
    end
  end

  assign dump_busy = dump_step != 6'd0 && dump_step <= 6'(DUMP_OWN_LAST);
  assign dump_step_next = step_late;

  // dump_rmw gates
  // Gate l opens one edge before dump gate l and closes one edge after it. A dump's window base
  // and write mode reach the copies at the edge after its start, two edges before the dump gate,
  // so step_early opens the gate for them.
  for (genvar l = 0; l < LANES; l++) begin : g_rmw
    assign rmw_enable[l] = step_early != 6'd0 || dump_enable[l] || dump_enable_last[l] || dump_enable_after[l];
  end

  // Dump set-up and the dwell of its peak record
  logic dump_setup_enable;
  logic clk_dump_setup;

  assign dump_setup_enable = dump_start;

  clock_gate u_gate_dump_setup (.clk(clk), .enable(dump_setup_enable), .scan_en(scan_en), .gclk(clk_dump_setup));

  // The gate opens exactly on dump_start, so the base and write mode need no hold of their own
  always_ff @(posedge clk_dump_setup or negedge rst_n) begin
    if (!rst_n) begin
      dump_base <= '0;
      dump_write_mode <= 1'b0;
      peak_block <= '0;
      peak_dwell <= '0;
      peak_overrun <= 1'b0;
    end else begin
      dump_base <= 9'(SLICES * 32'(info_done.window));
      dump_write_mode <= info_done.write_mode;
      if (info_done.dwell_last) begin
        peak_block <= info_done.block;
        peak_dwell <= info_done.dwell;
        peak_overrun <= info_done.overrun;
      end
    end
  end

  // Bank readback: the request opens the bank's dump gate, then waits for a free slot
  assign back_go = back_pending && !back_issued && back_warm == 2'd0 && !dump_busy && !peak_read;

  for (genvar l = 0; l < LANES; l++) begin : g_back
    assign back_read[l] = back_go && back_bank == 3'(l);
    assign back_hold[l] = back_pending && back_bank == 3'(l);
  end

  // Register reads, records and statistics
  logic peak_report;

  assign peak_report = peak_done && peak_running && !end_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_pending <= 1'b0;
      back_issued <= 1'b0;
      back_warm <= '0;
      back_pipe <= '0;
      rd_ack <= 1'b0;
      found <= 1'b0;
      blocks_wrap <= 1'b0;
      replays_wrap <= 1'b0;
      updates_wrap <= 1'b0;
      max_check <= 1'b0;
      max_greater <= 1'b0;
      peak_valid <= 1'b0;
      ev_dwell_done <= 1'b0;
      ev_tracking <= 1'b0;
      tracking_seen <= 1'b0;
    end else begin
      rd_ack <= 1'b0;
      peak_valid <= 1'b0;
      ev_dwell_done <= 1'b0;

      // Reads
      if (back_warm != 2'd0) begin
        back_warm <= back_warm - 2'd1;
      end
      back_pipe <= {back_pipe[1:0], back_go};
      if (back_go) begin
        back_issued <= 1'b1;
      end
      if (back_pipe[2]) begin
        back_pending <= 1'b0;
        back_issued <= 1'b0;
        rd_ack <= 1'b1;
      end
      if (rd_req) begin
        if (rd_index == RD_BANK_DATA) begin
          back_pending <= 1'b1;
          back_issued <= 1'b0;
          back_warm <= 2'd2;
        end else begin
          rd_ack <= 1'b1;
        end
      end

      // Statistics
      // Each counter is split in two halves. Counted events are at least 256 cycles apart,
      // so the carry into the upper half is decided from the registered lower half.
      blocks_wrap <= blocks_low == 16'hFFFF;
      replays_wrap <= replays_low == 16'hFFFF;
      updates_wrap <= 17'(updates_low) + 17'(updates_step) > 17'hFFFF;

      // Longest block: the candidate is taken at the tenth dump and compared a cycle later
      max_check <= replay_counted && info_done.index == 4'(REPLAYS_PER_BLOCK - 1);
      max_greater <= max_check && max_candidate > stat_max_cycles;

      // Peak record
      if (peak_report) begin
        peak_valid <= 1'b1;
        found <= 1'b1;
        ev_dwell_done <= 1'b1;
      end

      tracking_seen <= tracking;
      ev_tracking <= tracking && !tracking_seen;

      if (start_now) begin
        found <= 1'b0;
        max_check <= 1'b0;
        max_greater <= 1'b0;
      end
    end
  end

  // Read data and the bank word asked for
  logic read_enable;
  logic clk_read;

  assign read_enable = rd_req || back_pipe[2];

  clock_gate u_gate_read (.clk(clk), .enable(read_enable), .scan_en(scan_en), .gclk(clk_read));

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      back_bank <= '0;
      back_word <= '0;
      rd_data <= '0;
    end else begin
      if (back_pipe[2]) begin
        rd_data <= bank_data[back_bank];
      end
      if (rd_req) begin
        if (rd_index == RD_BANK_DATA) begin
          back_bank <= rd_bank_addr[2:0];
          back_word <= rd_bank_addr[10:3];
        end else begin
          case (rd_index)
            RD_STATUS: rd_data <= {28'd0, found, gen_busy && state == ST_SEARCH, state};
            RD_PEAK_VALUE: rd_data <= peak_value_q;
            RD_PEAK_INFO: rd_data <= {peak_dwell_q, 5'd0, peak_hyp_q};
            RD_REF_SAMPLE: rd_data <= ref_sample;
            RD_TRACK_PHASE: rd_data <= {x_frac_high, 2'd0, x_int};
            RD_TRACK_PROMPT: rd_data <= prompt_power;
            RD_STAT_BLOCKS: rd_data <= {blocks_high, blocks_low};
            RD_STAT_REPLAYS: rd_data <= {replays_high, replays_low};
            RD_STAT_UPDATES: rd_data <= {updates_high, updates_low};
            RD_STAT_MAX_CYCLES: rd_data <= stat_max_cycles;
            default: rd_data <= '0;
          endcase
        end
      end
    end
  end

  // Peak report and the hand-over point
  logic report_enable;
  logic clk_report;

  assign report_enable = peak_report;

  clock_gate u_gate_report (.clk(clk), .enable(report_enable), .scan_en(scan_en), .gclk(clk_report));

  // The gate opens exactly on peak_report, so the record and its copies need no hold of their own
  always_ff @(posedge clk_report or negedge rst_n) begin
    if (!rst_n) begin
      peak_value_q <= '0;
      peak_hyp_q <= '0;
      peak_dwell_q <= '0;
      peak_record <= '0;
      track_start_n <= '0;
      track_start_hyp <= '0;
    end else begin
      if (track_go) begin
        track_start_n <= 32'(peak_block + 24'd3) * 32'(BLOCK_SAMPLES) + {24'd0, first_offset};
        track_start_hyp <= peak_hyp;
      end
      peak_record <= {REC_PEAK, peak_overrun, track_go, peak_dwell, 1'b0, peak_hyp, peak_value};
      peak_value_q <= peak_value;
      peak_hyp_q <= peak_hyp;
      peak_dwell_q <= peak_dwell;
    end
  end

  // Statistics counters
  logic statistics_enable;
  logic clk_statistics;

  assign statistics_enable = first_issue || replay_counted || max_greater || start_now;

  clock_gate u_gate_statistics (.clk(clk), .enable(statistics_enable), .scan_en(scan_en), .gclk(clk_statistics));

  always_ff @(posedge clk_statistics or negedge rst_n) begin
    if (!rst_n) begin
      blocks_low <= '0;
      blocks_high <= '0;
      replays_low <= '0;
      replays_high <= '0;
      updates_low <= '0;
      updates_high <= '0;
      max_candidate <= '0;
      stat_max_cycles <= '0;
    end else begin
      if (first_issue) begin
        blocks_low <= blocks_low + 16'd1;
        if (blocks_wrap) begin
          blocks_high <= blocks_high + 16'd1;
        end
      end
      if (replay_counted) begin
        replays_low <= replays_low + 16'd1;
        updates_low <= updates_low + 16'(updates_step);
        if (replays_wrap) begin
          replays_high <= replays_high + 16'd1;
        end
        if (updates_wrap) begin
          updates_high <= updates_high + 16'd1;
        end
      end
      if (replay_counted && info_done.index == 4'(REPLAYS_PER_BLOCK - 1)) begin
        max_candidate <= {timer_high, timer_low};
      end
      if (max_greater) begin
        stat_max_cycles <= max_candidate;
      end
      if (start_now) begin
        blocks_low <= '0;
        blocks_high <= '0;
        replays_low <= '0;
        replays_high <= '0;
        updates_low <= '0;
        updates_high <= '0;
        stat_max_cycles <= '0;
      end
    end
  end

endmodule
