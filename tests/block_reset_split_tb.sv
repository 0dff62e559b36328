// rst_smp_n and hresetn alone, reaching the two sides of a crossing at different edges
`timescale 1ns/1ps

module block_reset_split_tb;
  import rngcorr_pkg::*;

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_CODE_OFFSET = 12'h00C;
  localparam logic [11:0] A_DWELL = 12'h010;
  localparam logic [11:0] A_THRESHOLD = 12'h014;
  localparam logic [11:0] A_NCO_RATE = 12'h018;
  localparam logic [11:0] A_LOOP = 12'h01C;
  localparam logic [11:0] A_IRQ_STATUS = 12'h020;
  localparam logic [11:0] A_STATUS = 12'h040;
  localparam logic [11:0] A_PEAK_VALUE = 12'h044;
  localparam logic [11:0] A_PEAK_INFO = 12'h048;
  localparam logic [11:0] A_REF_SAMPLE = 12'h04C;
  localparam logic [11:0] A_TRACK_PHASE = 12'h050;
  localparam logic [11:0] A_STAT_BLOCKS = 12'h05C;
  localparam logic [11:0] A_STAT_REPLAYS = 12'h060;

  localparam logic [1:0] COMMAND_START = 2'b01;
  localparam logic [1:0] COMMAND_STOP = 2'b10;

  // LOOP: DLL_SHIFT 8, SYM_SHIFT 4, SYM_LOG2 4, EPOCH_LOG2 4, so an epoch every 64 samples
  localparam logic [31:0] LOOP_VALUE = 32'h0404_0408;
  localparam int EPOCH_SAMPLES = 64;

  localparam real CORE_PERIOD_NS = 7.14;
  `include "rngcorr_harness.svh"
  `include "rngcorr_stream.svh"

  // Port and bridge events, each with its time. The bridge's pulses to the core are probed
  // inside the block. Everything is sampled on the falling edge, in the middle of its cycle.
  typedef enum int {
    EV_PEAK,
    EV_EPOCH,
    EV_EPOCH_PULSE,
    EV_START,
    EV_STOP,
    EV_READ,
    EV_KINDS
  } event_kind_t;

  realtime     event_times[EV_KINDS][$];
  logic [63:0] peak_records[$];
  int          peak_samples[$];
  logic [63:0] epoch_records[$];

  always @(negedge clk_core) begin
    if (res_valid && res_ready) begin
      if (res_data[63:62] == REC_PEAK) begin
        event_times[EV_PEAK].push_back($realtime);
        peak_records.push_back(res_data);
        peak_samples.push_back(taken_q.size());
      end
      if (res_data[63:62] == REC_EPOCH) begin
        event_times[EV_EPOCH].push_back($realtime);
        epoch_records.push_back(res_data);
      end
    end
    if (res_epoch)
      event_times[EV_EPOCH_PULSE].push_back($realtime);
    if (dut.cmd_start)
      event_times[EV_START].push_back($realtime);
    if (dut.cmd_stop)
      event_times[EV_STOP].push_back($realtime);
    if (dut.rd_req)
      event_times[EV_READ].push_back($realtime);
  end

  function automatic int count_since(event_kind_t kind, realtime since);
    int count;
    count = 0;
    foreach (event_times[kind][k])
      if (event_times[kind][k] > since)
        count++;
    return count;
  endfunction

  // Held registers
  // One register keeps its value over the first clk_core edge after the reset pin falls, as if
  // the reset reached it later than the rest of its side. The names exist in both bridge designs.
  typedef enum int {
    HOLD_NONE,
    HOLD_TRACK_STOP,
    HOLD_SAMPLE_LOST,
    HOLD_COMMAND_SYNC,
    HOLD_COMMAND_SEEN,
    HOLD_READ_SYNC,
    HOLD_READ_SEEN,
    HOLD_BUS_RESET_STAGE,
    HOLD_SMP_RESET_STAGE
  } hold_t;

  function automatic string hold_name(hold_t hold);
    case (hold)
      HOLD_TRACK_STOP: return "u_search_ctrl.track_stop held";
      HOLD_SAMPLE_LOST: return "u_search_ctrl.ev_sample_lost held";
      HOLD_COMMAND_SYNC: return "u_ahb_regs.command_sync held";
      HOLD_COMMAND_SEEN: return "u_ahb_regs.command_seen held";
      HOLD_READ_SYNC: return "u_ahb_regs.read_sync held";
      HOLD_READ_SEEN: return "u_ahb_regs.read_seen held";
      HOLD_BUS_RESET_STAGE: return "u_bus_core_reset.stage1 held";
      HOLD_SMP_RESET_STAGE: return "u_core_xing_reset.stage1 held";
      default: return "no hold";
    endcase
  endfunction

  // The value is copied first: Verilator 5.046 drops a force whose condition reads the forced
  // variable itself.
  logic held_value;

`define HOLD_VALUE(path) begin held_value = path; if (held_value) force path = 1'b1; else force path = 1'b0; end

  task automatic hold_start(input hold_t hold);
    case (hold)
      HOLD_TRACK_STOP: `HOLD_VALUE(dut.u_search_ctrl.track_stop)
      HOLD_SAMPLE_LOST: `HOLD_VALUE(dut.u_search_ctrl.ev_sample_lost)
      HOLD_COMMAND_SYNC: `HOLD_VALUE(dut.u_ahb_regs.command_sync)
      HOLD_COMMAND_SEEN: `HOLD_VALUE(dut.u_ahb_regs.command_seen)
      HOLD_READ_SYNC: `HOLD_VALUE(dut.u_ahb_regs.read_sync)
      HOLD_READ_SEEN: `HOLD_VALUE(dut.u_ahb_regs.read_seen)
      HOLD_BUS_RESET_STAGE: `HOLD_VALUE(dut.u_bus_core_reset.stage1)
      HOLD_SMP_RESET_STAGE: `HOLD_VALUE(dut.u_core_xing_reset.stage1)
      default: ;
    endcase
  endtask

`undef HOLD_VALUE

  function automatic logic hold_now(hold_t hold);
    case (hold)
      HOLD_TRACK_STOP: return dut.u_search_ctrl.track_stop;
      HOLD_SAMPLE_LOST: return dut.u_search_ctrl.ev_sample_lost;
      HOLD_COMMAND_SYNC: return dut.u_ahb_regs.command_sync;
      HOLD_COMMAND_SEEN: return dut.u_ahb_regs.command_seen;
      HOLD_READ_SYNC: return dut.u_ahb_regs.read_sync;
      HOLD_READ_SEEN: return dut.u_ahb_regs.read_seen;
      HOLD_BUS_RESET_STAGE: return dut.u_bus_core_reset.stage1;
      HOLD_SMP_RESET_STAGE: return dut.u_core_xing_reset.stage1;
      default: return held_value;
    endcase
  endfunction

  task automatic hold_end(input hold_t hold);
    if (hold != HOLD_NONE)
      check(hold_now(hold) === held_value, $sformatf("%s: value kept over the edge", hold_name(hold)));
    case (hold)
      HOLD_TRACK_STOP: release dut.u_search_ctrl.track_stop;
      HOLD_SAMPLE_LOST: release dut.u_search_ctrl.ev_sample_lost;
      HOLD_COMMAND_SYNC: release dut.u_ahb_regs.command_sync;
      HOLD_COMMAND_SEEN: release dut.u_ahb_regs.command_seen;
      HOLD_READ_SYNC: release dut.u_ahb_regs.read_sync;
      HOLD_READ_SEEN: release dut.u_ahb_regs.read_seen;
      HOLD_BUS_RESET_STAGE: release dut.u_bus_core_reset.stage1;
      HOLD_SMP_RESET_STAGE: release dut.u_core_xing_reset.stage1;
      default: ;
    endcase
  endtask

  // Split reset
  // The pin falls LEAD ns before a clk_core edge, and the hold lasts until just after that edge.
  // hresetn is released on an hclk edge.
  typedef enum int {
    PIN_SMP,
    PIN_BUS
  } pin_t;

  realtime fall_time;
  bit      waiting_at_fall;

  function automatic real core_period();
    return 2.0 * core_half;
  endfunction

  task automatic split_reset(input pin_t pin, input hold_t hold, input real lead, input realtime low);
    @(posedge clk_core);
    #(core_period() - lead);
    hold_start(hold);
    fall_time = $realtime;
    waiting_at_fall = !ahb_hreadyout;
    if (pin == PIN_SMP)
      rst_smp_n = 1'b0;
    else
      hresetn = 1'b0;
    @(posedge clk_core);
    #0.02;
    hold_end(hold);
    #(low - ($realtime - fall_time));
    if (pin == PIN_SMP) begin
      rst_smp_n = 1'b1;
    end else begin
      @(posedge hclk);
      hresetn <= 1'b1;
    end
  endtask

  // Fall points: just before an edge, a quarter and half a cycle before, and just after an edge
  real lead_fraction[4] = '{0.01, 0.25, 0.5, 0.9};

  function automatic real lead_of(int index);
    return lead_fraction[index] * core_period();
  endfunction

  // Cases
  int    part_cases[1:3] = '{0, 0, 0};
  int    part_failed[1:3] = '{0, 0, 0};
  int    case_part;
  int    failed_before_case;
  string case_name;

  task automatic case_begin(input int part, input string name);
    case_part = part;
    case_name = name;
    failed_before_case = failed;
  endtask

  task automatic case_end();
    bit ok;
    ok = failed == failed_before_case;
    part_cases[case_part]++;
    if (!ok)
      part_failed[case_part]++;
    $display("%s part %0d: %s", ok ? "PASS" : "FAIL", case_part, case_name);
  endtask

  // Set-up
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    #500ns;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    #2us;
  endtask

  task automatic configure(input logic [31:0] control);
    write_reg(A_CTRL, control);
    write_reg(A_DWELL, 32'd1);
    write_reg(A_THRESHOLD, 32'd6000);
    write_reg(A_NCO_RATE, 32'h0040_0000);
    write_reg(A_LOOP, LOOP_VALUE);
  endtask

  int offset;

  // The offset puts the signal near hypothesis TARGET
  task automatic start_search(input int target);
    offset = int'(SIGNAL_POSITION) + taken_q.size() + 8 - 2 * target;
    write_reg(A_CODE_OFFSET, 32'(offset));
    write_reg(A_IRQ_STATUS, 32'h7F);
    write_reg(A_COMMAND, 32'(COMMAND_START));
  endtask

  task automatic wait_state(input logic [1:0] state, input string what);
    logic [31:0] value;
    int waited;
    waited = 0;
    do begin
      #5us;
      waited++;
      read_reg(A_STATUS, value);
    end while (value[1:0] != state && waited < 100);
    check(value[1:0] == state, what);
  endtask

  task automatic wait_replays(input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(negedge clk_core);
      if (dut.replay_start)
        seen++;
    end
  endtask

  // Tracking from a fresh reset, with one or more STARTs the only commands since the bus reset
  task automatic set_up_tracking(input int target, input string what, input int starts = 1);
    int epochs;
    int pulses;
    int waited;
    realtime started;
    reset_all();
    configure(32'h2);
    started = $realtime;
    repeat (starts)
      start_search(target);
    wait_state(2'd2, {what, ": search hands over to tracking"});
    waited = 0;
    do begin
      #2us;
      waited++;
      epochs = count_since(EV_EPOCH, started);
      pulses = count_since(EV_EPOCH_PULSE, started);
    end while ((epochs < 2 || pulses < 2) && waited < 100);
    check(epochs >= 2 && pulses >= 2, $sformatf("%s: tracking gives epoch records (%0d) and res_epoch (%0d)",
                                                what, epochs, pulses));
    check(dut.u_track_loop.tracking, {what, ": tracking loop running"});
  endtask

  // ----------------------------------------------------------------
  // Part 1: rst_smp_n alone
  // ----------------------------------------------------------------

  // Epoch records and res_epoch pulses made within this many clk_core cycles of the fall can
  // belong to samples that entered the core before the loss
  localparam int LOSS_CYCLES = 16;

  function automatic string starts_name(int starts);
    return starts == 1 ? "" : $sformatf(" after %0d STARTs", starts);
  endfunction

  // Only a START takes a reference sample. The core's START sequence is nonzero after one to three
  // STARTs, so a core side that rst_smp_n left uncleared shows the returning sample side a new START
  // and REF_SAMPLE takes that sample's count, even in idle.
  task automatic reference_kept(input string what, input logic [31:0] ref_before);
    logic [31:0] value;
    read_reg(A_REF_SAMPLE, value);
    check(value == ref_before, $sformatf("%s: REF_SAMPLE unchanged with %0d samples taken since the loss (%0d, %0d)",
                                         what, taken_q.size(), ref_before, value));
  endtask

  task automatic loss_in_tracking(input hold_t hold, input int lead_index, input int target, input int starts = 1);
    string what;
    logic [31:0] value;
    logic [31:0] ref_before;
    realtime settled;
    int epochs;
    int pulses;
    what = $sformatf("rst_smp_n alone in tracking%s, %s, fall %.3f ns before an edge", starts_name(starts),
                     hold_name(hold), lead_of(lead_index));
    case_begin(1, what);
    set_up_tracking(target, what, starts);
    read_reg(A_REF_SAMPLE, ref_before);
    write_reg(A_IRQ_STATUS, 32'h08);
    split_reset(PIN_SMP, hold, lead_of(lead_index), 400ns);
    settled = fall_time + LOSS_CYCLES * core_period();
    #600ns;
    check(!dut.u_track_loop.tracking, {what, ": tracking loop stopped"});
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd0, $sformatf("%s: STATUS idle after the loss (%0d)", what, value[1:0]));
    read_reg(A_IRQ_STATUS, value);
    check(value[3], {what, ": SAMPLE_LOST set"});

    // Fifteen epochs' worth of samples with the sample side back
    while (taken_q.size() < (15 + 1) * EPOCH_SAMPLES)
      #1us;
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd0, $sformatf("%s: STATUS idle %0d samples later (%0d)", what, taken_q.size(), value[1:0]));
    read_reg(A_IRQ_STATUS, value);
    check(value[3], {what, ": SAMPLE_LOST still set"});
    epochs = count_since(EV_EPOCH, settled);
    pulses = count_since(EV_EPOCH_PULSE, settled);
    check(epochs == 0, $sformatf("%s: no epoch record after the loss (%0d)", what, epochs));
    check(pulses == 0, $sformatf("%s: no res_epoch after the loss (%0d)", what, pulses));
    reference_kept(what, ref_before);
    case_end();
  endtask

  // The search's last replay or its peak search is cut by the loss
  task automatic loss_in_search(input hold_t hold, input int lead_index, input bit in_peak_search, input int target,
                                input int starts = 1);
    string what;
    string place;
    logic [31:0] value;
    logic [31:0] ref_before;
    realtime settled;
    int peaks;
    if (in_peak_search)
      place = "peak search";
    else
      place = "dwell's last replay";
    what = $sformatf("rst_smp_n alone in the %s%s, %s, fall %.3f ns before an edge", place, starts_name(starts),
                     hold_name(hold), lead_of(lead_index));
    case_begin(1, what);
    reset_all();
    configure(32'h0);
    repeat (starts)
      start_search(target);
    #2us;
    read_reg(A_REF_SAMPLE, ref_before);
    if (in_peak_search) begin
      do
        @(negedge clk_core);
      while (!dut.peak_start);
      repeat (40) @(negedge clk_core);
      check(dut.u_search_ctrl.peak_running, {what, ": peak search running at the fall"});
    end else begin
      do
        @(negedge clk_core);
      while (!(dut.replay_start && dut.u_search_ctrl.info_now.dwell_last));
      repeat (100) @(negedge clk_core);
    end
    check(dut.u_search_ctrl.state == 2'd1, {what, ": searching at the fall"});
    split_reset(PIN_SMP, hold, lead_of(lead_index), 400ns);
    settled = fall_time + LOSS_CYCLES * core_period();
    #600ns;
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd0, $sformatf("%s: STATUS idle after the loss (%0d)", what, value[1:0]));
    read_reg(A_IRQ_STATUS, value);
    check(value[3], {what, ": SAMPLE_LOST set"});
    check(!value[0], {what, ": no DWELL_DONE"});
    #40us;
    peaks = count_since(EV_PEAK, settled);
    check(peaks == 0, $sformatf("%s: no peak record of the search after the loss (%0d)", what, peaks));
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd0, {what, ": still idle"});
    reference_kept(what, ref_before);
    case_end();
  endtask

  // ----------------------------------------------------------------
  // Part 2: hresetn alone
  // ----------------------------------------------------------------

  // The bridge pulses to the core that came from the reset
  task automatic no_bridge_pulses(input string what);
    int starts;
    int stops;
    int reads;
    starts = count_since(EV_START, fall_time);
    stops = count_since(EV_STOP, fall_time);
    reads = count_since(EV_READ, fall_time);
    check(starts == 0 && stops == 0 && reads == 0,
          $sformatf("%s: no cmd_start, cmd_stop or rd_req from the reset (%0d, %0d, %0d)", what, starts, stops, reads));
  endtask

  // With START the last of an odd number of commands, command_sync and command_seen both hold 1
  task automatic bus_reset_in_search(input hold_t hold, input int lead_index, input int target);
    string what;
    logic [31:0] value;
    logic [31:0] ref_before;
    logic [31:0] ref_after;
    int peaks;
    int first_peak;
    int block_first;
    what = $sformatf("hresetn alone in a search, %s, fall %.3f ns before an edge", hold_name(hold),
                     lead_of(lead_index));
    case_begin(2, what);
    reset_all();
    configure(32'h0);
    start_search(target);
    wait_replays(12);
    repeat (37) @(negedge clk_core);
    read_reg(A_REF_SAMPLE, ref_before);
    @(negedge clk_core);
    check(dut.u_ahb_regs.command_sync && dut.u_ahb_regs.command_seen && dut.u_ahb_regs.command_bits == COMMAND_START,
          {what, ": START last, both command flags at 1"});
    first_peak = peak_records.size();
    split_reset(PIN_BUS, hold, lead_of(lead_index), 120ns);
    #1us;
    no_bridge_pulses(what);
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd1, $sformatf("%s: still searching (%0d)", what, value[1:0]));
    read_reg(A_CTRL, value);
    check(value == 32'd0, {what, ": CTRL at its reset value"});

    // The search runs on: same reference sample, one peak record where and when the model puts it
    wait_state(2'd0, {what, ": the search ends by itself"});
    #1us;
    read_reg(A_REF_SAMPLE, ref_after);
    check(ref_after == ref_before, $sformatf("%s: REF_SAMPLE unchanged (%0d, %0d)", what, ref_before, ref_after));
    check(model_search(int'(ref_before), offset), {what, ": samples of the dwell taken"});
    peaks = peak_records.size() - first_peak;
    check(peaks == 1, $sformatf("%s: one peak record (%0d)", what, peaks));
    if (peaks >= 1) begin
      check(peak_records[first_peak] == {REC_PEAK, 1'b0, 1'b0, 16'd0, 1'b0, 11'(model_peak_hyp), model_peak_value},
            $sformatf("%s: peak record %h, model hypothesis %0d value %0d", what, peak_records[first_peak],
                      model_peak_hyp, model_peak_value));
      block_first = int'(ref_before) + (BLOCK_SAMPLES - int'(ref_before) % BLOCK_SAMPLES) % BLOCK_SAMPLES;
      check(peak_samples[first_peak] >= block_first + DWELL_BLOCKS * BLOCK_SAMPLES
            && peak_samples[first_peak] < block_first + (DWELL_BLOCKS + 1) * BLOCK_SAMPLES,
            $sformatf("%s: peak record taken at sample %0d, within the block after the dwell's last (from %0d)",
                      what, peak_samples[first_peak], block_first + DWELL_BLOCKS * BLOCK_SAMPLES));
    end
    read_reg(A_STAT_REPLAYS, value);
    check(value == WINDOWS, $sformatf("%s: STAT_REPLAYS %0d", what, value));
    read_reg(A_STAT_BLOCKS, value);
    check(value == DWELL_BLOCKS, $sformatf("%s: STAT_BLOCKS %0d", what, value));
    read_reg(A_PEAK_VALUE, value);
    check(value == model_peak_value, {what, ": PEAK_VALUE"});
    case_end();
  endtask

  // A core read in flight: the core has taken and answered it, and its echo has not reached hclk,
  // so read_sync and read_seen both hold 1. The first read after a bus reset flips the toggle to 1.
  task automatic read_in_flight(input hold_t hold, input int lead_index);
    string what;
    logic [31:0] value;
    bit done;
    realtime asked;
    int taken;
    what = $sformatf("hresetn alone in tracking with a TRACK_PHASE read in flight, %s, fall %.3f ns before an edge",
                     hold_name(hold), lead_of(lead_index));
    case_begin(2, what);
    if (dut.u_ahb_regs.read_toggle)
      read_reg(A_STATUS, value);
    asked = $realtime;
    done = 1'b0;
    fork
      begin
        logic [31:0] phase;
        read_reg(A_TRACK_PHASE, phase);
        done = 1'b1;
      end
    join_none
    do
      @(negedge clk_core);
    while (!(dut.u_ahb_regs.read_sync && dut.u_ahb_regs.read_seen && dut.u_ahb_regs.read_reply
             && !dut.u_ahb_regs.read_outstanding));
    split_reset(PIN_BUS, hold, lead_of(lead_index), 120ns);
    while (!done)
      @(posedge hclk);
    #1us;
    taken = count_since(EV_READ, asked) - count_since(EV_READ, fall_time);
    check(taken == 1, $sformatf("%s: the read reached the core before the fall (%0d)", what, taken));
    check(waiting_at_fall, {what, ": the transfer still waited at the fall"});
    no_bridge_pulses(what);
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd2, $sformatf("%s: still tracking (%0d)", what, value[1:0]));
    case_end();
  endtask

  // The track runs on: epochs keep coming, with sample numbers that carry on from those before
  task automatic track_runs_on(input string what, input int epochs_before, input logic [31:0] ref_before);
    logic [31:0] value;
    realtime resumed;
    int epochs;
    int last_sample;
    bit counting;
    bit ordered;
    resumed = $realtime;
    #15us;
    epochs = count_since(EV_EPOCH, resumed);
    check(epochs >= 2, $sformatf("%s: epoch records keep coming (%0d in 15 us)", what, epochs));
    counting = 1'b1;
    ordered = 1'b1;
    last_sample = epochs_before > 0 ? int'(epoch_records[epochs_before - 1][31:0]) : 0;
    for (int k = epochs_before; k < epoch_records.size(); k++) begin
      int sample;
      sample = int'(epoch_records[k][31:0]);
      if (sample <= last_sample)
        ordered = 1'b0;
      if (sample - last_sample > 2 * EPOCH_SAMPLES)
        counting = 1'b0;
      last_sample = sample;
    end
    check(epochs_before > 0 && ordered && counting,
          $sformatf("%s: epoch sample numbers rise by about %0d from before the reset", what, EPOCH_SAMPLES));
    read_reg(A_REF_SAMPLE, value);
    check(value == ref_before, $sformatf("%s: REF_SAMPLE unchanged (%0d, %0d)", what, ref_before, value));
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd2, $sformatf("%s: STATUS tracking (%0d)", what, value[1:0]));
    check(dut.u_track_loop.tracking, {what, ": tracking loop running"});
  endtask

  // A track with START the only command since the last bus reset
  task automatic bus_reset_in_tracking(input hold_t hold, input int lead_index, input int target);
    string what;
    logic [31:0] ref_before;
    int epochs_before;
    what = $sformatf("hresetn alone in tracking, %s, fall %.3f ns before an edge", hold_name(hold), lead_of(lead_index));
    case_begin(2, what);
    set_up_tracking(target, what);
    read_reg(A_REF_SAMPLE, ref_before);
    @(negedge clk_core);
    check(dut.u_ahb_regs.command_sync && dut.u_ahb_regs.command_seen && dut.u_ahb_regs.command_bits == COMMAND_START,
          {what, ": START last, both command flags at 1"});
    epochs_before = epoch_records.size();
    split_reset(PIN_BUS, hold, lead_of(lead_index), 120ns);
    #1us;
    no_bridge_pulses(what);
    track_runs_on(what, epochs_before, ref_before);
    case_end();
  endtask

  // Reads in flight, one after another on one track
  task automatic reads_in_tracking(input int target);
    string what;
    logic [31:0] ref_before;
    int epochs_before;
    set_up_tracking(target, "reads in flight");
    read_reg(A_REF_SAMPLE, ref_before);
    epochs_before = epoch_records.size();

    read_in_flight(HOLD_NONE, 2);
    read_in_flight(HOLD_READ_SYNC, 0);
    read_in_flight(HOLD_READ_SYNC, 2);
    read_in_flight(HOLD_READ_SYNC, 3);
    read_in_flight(HOLD_READ_SEEN, 0);
    read_in_flight(HOLD_READ_SEEN, 1);
    read_in_flight(HOLD_READ_SEEN, 2);
    read_in_flight(HOLD_BUS_RESET_STAGE, 0);

    what = "hresetn alone in tracking: the track runs on through eight bus resets with reads in flight";
    case_begin(2, what);
    track_runs_on(what, epochs_before, ref_before);
    case_end();
  endtask

  // ----------------------------------------------------------------
  // Part 3: a command in flight at the bus reset
  // ----------------------------------------------------------------

  // Time from the toggle's flip to the end of the transfer, for an undisturbed command. It varies
  // by one hclk period with the phase of clk_core, so the sweep stops 22 ns short of it.
  realtime command_flight;

  task automatic measure_command_flight();
    logic toggle_before;
    realtime flip;
    toggle_before = dut.u_ahb_regs.command_toggle;
    fork
      write_reg(A_COMMAND, 32'd0);
    join_none
    do begin
      @(posedge hclk);
      #0.001;
    end while (dut.u_ahb_regs.command_toggle == toggle_before);
    flip = $realtime;
    do begin
      @(posedge hclk);
      #0.001;
    end while (!ahb_hreadyout);
    command_flight = $realtime - flip;
    #200ns;
  endtask

  // The bus reset falls DELAY ns after the toggle flips, and the manager then drives OTHER on
  // ahb_hwdata through the reset and after it
  int commands_taken;
  int commands_dropped;

  task automatic command_in_flight(input logic [1:0] written, input logic [1:0] other, input realtime delay);
    string what;
    logic [31:0] value;
    logic toggle_before;
    realtime flip;
    bit done;
    int starts;
    int stops;
    what = $sformatf("hresetn %.1f ns after the toggle of a COMMAND write of %0d, hwdata then %0d", delay, written, other);
    case_begin(3, what);
    toggle_before = dut.u_ahb_regs.command_toggle;
    done = 1'b0;
    fork
      begin
        logic [31:0] unused;
        bit error;
        bus(1'b1, A_COMMAND, 32'(written), unused, error);
        done = 1'b1;
      end
    join_none
    do begin
      @(posedge hclk);
      #0.001;
    end while (dut.u_ahb_regs.command_toggle == toggle_before);
    flip = $realtime - 0.001;
    #(flip + delay - $realtime);
    check(!ahb_hreadyout, {what, ": command in flight at the fall"});
    fall_time = $realtime;
    hresetn = 1'b0;
    ahb_hwdata = 32'(other);
    #150ns;
    @(posedge hclk);
    hresetn <= 1'b1;
    while (!done)
      @(posedge hclk);
    repeat (4) @(posedge hclk);
    #1us;
    starts = count_since(EV_START, flip);
    stops = count_since(EV_STOP, flip);
    case (written)
      COMMAND_START: check(stops == 0 && starts <= 1, $sformatf("%s: START taken or none (%0d START, %0d STOP)", what,
                                                               starts, stops));
      COMMAND_STOP: check(starts == 0 && stops <= 1, $sformatf("%s: STOP taken or none (%0d START, %0d STOP)", what,
                                                              starts, stops));
      default: check(starts == 0 && stops == 0, $sformatf("%s: nothing taken (%0d START, %0d STOP)", what, starts, stops));
    endcase
    if (starts + stops != 0)
      commands_taken++;
    else
      commands_dropped++;
    read_reg(A_STATUS, value);
    if (written == COMMAND_START && starts == 1) begin
      check(value[1:0] == 2'd1, {what, ": the START begins a search"});
      write_reg(A_COMMAND, 32'(COMMAND_STOP));
      #1us;
    end else begin
      check(value[1:0] == 2'd0, {what, ": still idle"});
    end
    ahb_hwdata = '0;
    case_end();
  endtask

  task automatic commands_in_flight(input logic [1:0] written, input logic [1:0] other);
    localparam int POINTS = 10;
    int taken_before;
    int dropped_before;
    taken_before = commands_taken;
    dropped_before = commands_dropped;
    for (int k = 0; k < POINTS; k++)
      command_in_flight(written, other, 0.5 + (command_flight - 22.0) * k / (POINTS - 1));
    if (written != 2'b00) begin
      $display("COMMAND %0d in flight at the bus reset: taken %0d times, dropped %0d times", written,
               commands_taken - taken_before, commands_dropped - dropped_before);
      case_begin(3, $sformatf("COMMAND %0d in flight: the sweep meets the command both taken and dropped", written));
      check(commands_taken > taken_before && commands_dropped > dropped_before,
            $sformatf("taken %0d times, dropped %0d times", commands_taken - taken_before, commands_dropped - dropped_before));
      case_end();
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    #1;
    begin
      realtime edge_time;
      @(posedge clk_core);
      edge_time = $realtime;
      @(posedge clk_core);
      $display("clk_core period %.3f ns", $realtime - edge_time);
      check($realtime - edge_time > 6.0 && $realtime - edge_time < 7.5, "clk_core period of a grade");
    end

    // Part 1
    loss_in_tracking(HOLD_NONE, 0, 400);
    loss_in_tracking(HOLD_NONE, 2, 1300);
    loss_in_tracking(HOLD_TRACK_STOP, 0, 700);
    loss_in_tracking(HOLD_TRACK_STOP, 1, 1600);
    loss_in_tracking(HOLD_TRACK_STOP, 2, 250);
    loss_in_tracking(HOLD_TRACK_STOP, 3, 1900);
    loss_in_tracking(HOLD_SAMPLE_LOST, 0, 900);
    loss_in_tracking(HOLD_SAMPLE_LOST, 2, 100);
    loss_in_tracking(HOLD_SAMPLE_LOST, 3, 1450);
    loss_in_tracking(HOLD_SMP_RESET_STAGE, 0, 1150);
    loss_in_search(HOLD_NONE, 2, 1'b0, 500);
    loss_in_search(HOLD_NONE, 0, 1'b1, 1200);
    loss_in_search(HOLD_SAMPLE_LOST, 0, 1'b0, 300);
    loss_in_search(HOLD_SAMPLE_LOST, 1, 1'b0, 1800);
    loss_in_search(HOLD_SAMPLE_LOST, 2, 1'b1, 600);
    loss_in_search(HOLD_SAMPLE_LOST, 3, 1'b1, 1500);
    loss_in_search(HOLD_SMP_RESET_STAGE, 2, 1'b0, 1650);
    loss_in_tracking(HOLD_NONE, 1, 550, 2);
    loss_in_search(HOLD_NONE, 3, 1'b1, 750, 2);
    loss_in_search(HOLD_NONE, 1, 1'b0, 1050, 3);

    // Part 2
    bus_reset_in_search(HOLD_NONE, 2, 800);
    bus_reset_in_search(HOLD_COMMAND_SYNC, 0, 200);
    bus_reset_in_search(HOLD_COMMAND_SYNC, 2, 1700);
    bus_reset_in_search(HOLD_COMMAND_SYNC, 3, 1000);
    bus_reset_in_search(HOLD_COMMAND_SEEN, 0, 450);
    bus_reset_in_search(HOLD_COMMAND_SEEN, 1, 1350);
    bus_reset_in_search(HOLD_COMMAND_SEEN, 2, 50);
    bus_reset_in_search(HOLD_BUS_RESET_STAGE, 0, 1100);
    bus_reset_in_search(HOLD_BUS_RESET_STAGE, 2, 1950);
    bus_reset_in_tracking(HOLD_NONE, 0, 650);
    bus_reset_in_tracking(HOLD_COMMAND_SYNC, 2, 1250);
    bus_reset_in_tracking(HOLD_COMMAND_SEEN, 3, 350);
    reads_in_tracking(850);

    // Part 3, from idle
    reset_all();
    measure_command_flight();
    $display("a command's toggle is echoed %.1f ns after it flips", command_flight);
    check(command_flight > 30.0 && command_flight < 200.0, "command echo time measured");
    commands_in_flight(COMMAND_STOP, COMMAND_START);
    commands_in_flight(COMMAND_START, COMMAND_STOP);
    commands_in_flight(2'b00, COMMAND_START);

    for (int part = 1; part <= 3; part++)
      $display("part %0d: %0d cases, %0d failed", part, part_cases[part], part_failed[part]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "block_reset_split_tb failed");
    $finish;
  end

  initial begin
    #40ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "block_reset_split_tb timed out");
  end

endmodule
