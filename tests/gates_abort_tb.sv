// Unit gates after aborted replays and after each reset: the gates close, the next search is exact
`timescale 1ns/1ps

// Every clock_gate instance registers itself here
package gate_list;
  string       names[$];
  int unsigned edges[$];
  int unsigned clock_edges[$];

  // Path below the block, e.g. u_search_ctrl.u_gate_state
  function automatic string short_name(string path);
    int first;
    first = 0;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        first = i + 5;
        break;
      end
    end
    return path.substr(first, path.len() - 9);
  endfunction

  function automatic int add(string path);
    names.push_back(short_name(path));
    edges.push_back(0);
    clock_edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic int find(string name);
    foreach (names[i])
      if (names[i] == name)
        return i;
    return -1;
  endfunction
endpackage

module gate_watch (
  input logic clk,
  // Only the forced runs read the enable
  /* verilator lint_off UNUSEDSIGNAL */
  input logic enable,
  input logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic gclk
);
  int    index;
  string wanted;

  // +gate_open=NAME or +gate_closed=NAME ties one gate's enable, and +gate_no_scan=NAME its
  // scan enable, to see the checks fail
  initial begin
    index = gate_list::add($sformatf("%m"));
    if ($value$plusargs("gate_open=%s", wanted) && gate_list::names[index] == wanted)
      force clock_gate.enable = 1'b1;
    if ($value$plusargs("gate_closed=%s", wanted) && gate_list::names[index] == wanted)
      force clock_gate.enable = 1'b0;
    if ($value$plusargs("gate_no_scan=%s", wanted) && gate_list::names[index] == wanted)
      force clock_gate.scan_en = 1'b0;
  end

  always @(posedge gclk) gate_list::edges[index]++;
  always @(posedge clk) gate_list::clock_edges[index]++;
endmodule

bind clock_gate gate_watch u_watch (.*);

module gates_abort_tb;
  import rngcorr_pkg::*;

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_CODE_OFFSET = 12'h00C;
  localparam logic [11:0] A_DWELL = 12'h010;
  localparam logic [11:0] A_THRESHOLD = 12'h014;
  localparam logic [11:0] A_NCO_RATE = 12'h018;
  localparam logic [11:0] A_LOOP = 12'h01C;
  localparam logic [11:0] A_IRQ_STATUS = 12'h020;
  localparam logic [11:0] A_BANK_ADDR = 12'h028;
  localparam logic [11:0] A_STATUS = 12'h040;
  localparam logic [11:0] A_PEAK_VALUE = 12'h044;
  localparam logic [11:0] A_PEAK_INFO = 12'h048;
  localparam logic [11:0] A_REF_SAMPLE = 12'h04C;
  localparam logic [11:0] A_BANK_DATA = 12'h058;
  localparam logic [11:0] A_STAT_REPLAYS = 12'h060;

  localparam real CORE_PERIOD_NS = 6.25;
  `include "rngcorr_harness.svh"
  `include "rngcorr_stream.svh"

  // Bank contents, read from the macros' models
  logic [31:0] bank_copy[LANES][BANK_WORDS];
  event        copy_banks;

  for (genvar l = 0; l < LANES; l++) begin : g_peek
    always @(copy_banks) begin
      for (int w = 0; w < BANK_WORDS; w++)
        bank_copy[l][w] = dut.u_acc_bank[l].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
    end
  end

  task automatic read_banks();
    -> copy_banks;
    #1;
  endtask

  // Records taken at the result port
  logic [63:0] records[$];

  always @(posedge clk_core) begin
    if (res_valid && res_ready)
      records.push_back(res_data);
  end

  // ----------------------------------------------------------------
  // Gate edges, edge by edge
  // ----------------------------------------------------------------

  int gate_count;
  int index_replay;
  int index_result;
  int index_band[BANDS];
  int index_rmw[LANES];
  int index_dump[LANES];
  int index_lane[LANES];
  int index_code;
  int group_gates[$];
  int unit_gates[$];
  int regional_gates[$];
  int other_gates[$];
  bit gates_found = 1'b0;

  function automatic void sort_gates();
    gate_count = gate_list::names.size();
    index_replay = gate_list::find("u_gate_replay");
    index_result = gate_list::find("u_gate_result");
    index_code = gate_list::find("u_gate_code");
    for (int b = 0; b < BANDS; b++)
      index_band[b] = gate_list::find($sformatf("u_gate_band%0d", b));
    for (int l = 0; l < LANES; l++) begin
      index_rmw[l] = gate_list::find($sformatf("u_gate_rmw%0d", l));
      index_dump[l] = gate_list::find($sformatf("u_gate_dump%0d", l));
      index_lane[l] = gate_list::find($sformatf("u_gate_lane%0d", l));
    end
    foreach (gate_list::names[i]) begin
      string name;
      name = gate_list::names[i];
      if (name.len() > 14 && name.substr(0, 13) == "u_search_ctrl.")
        group_gates.push_back(i);
      else if (name.len() > 13 && name.substr(0, 12) == "u_track_loop.")
        group_gates.push_back(i);
      else if (name.len() > 11 && name.substr(0, 10) == "u_ahb_regs.")
        group_gates.push_back(i);
      else if (name == "u_gate_replay" || name == "u_gate_result"
               || (name.len() == 12 && name.substr(0, 10) == "u_gate_band")
               || (name.len() == 11 && name.substr(0, 9) == "u_gate_rmw"))
        unit_gates.push_back(i);
      else if (name == "u_gate_code" || (name.len() == 12 && name.substr(0, 10) == "u_gate_dump")
               || (name.len() == 12 && name.substr(0, 10) == "u_gate_lane"))
        regional_gates.push_back(i);
      else
        other_gates.push_back(i);
    end
    gates_found = index_replay >= 0 && index_result >= 0 && index_code >= 0;
    for (int b = 0; b < BANDS; b++)
      gates_found &= index_band[b] >= 0;
    for (int l = 0; l < LANES; l++)
      gates_found &= index_rmw[l] >= 0 && index_dump[l] >= 0 && index_lane[l] >= 0;
  endfunction

  // Which gates passed the last clk_core edge, and the state each gate's window is judged on,
  // taken just before that edge
  int unsigned edges_seen[];
  bit          passed_now[];
  bit          passed_before[];
  bit          passed_earlier[];
  bit          passed_earliest[];
  bit          reader_busy_now;
  bit          reader_busy_before;
  bit          band_busy_now;
  bit          result_busy_now;
  bit          result_busy_before;
  bit          reader_busy_next;
  bit          band_busy_next;
  bit          result_busy_next;
  bit          windows_on = 1'b0;
  int          settle = 0;
  int          window_faults[string];
  int          required_edges_checked = 0;

  task automatic window_fault(input string what);
    if (!window_faults.exists(what))
      window_faults[what] = 0;
    window_faults[what]++;
    failed++;
    if (window_faults[what] <= 3) $display("FAIL %0t %s", $time, what);
  endtask

  always @(negedge clk_core) begin
    if (gates_found) begin
      if (edges_seen.size() != gate_count) begin
        edges_seen = new[gate_count];
        passed_now = new[gate_count];
        passed_before = new[gate_count];
        passed_earlier = new[gate_count];
        passed_earliest = new[gate_count];
        foreach (edges_seen[i])
          edges_seen[i] = gate_list::edges[i];
      end
      passed_earliest = passed_earlier;
      passed_earlier = passed_before;
      passed_before = passed_now;
      foreach (edges_seen[i]) begin
        passed_now[i] = gate_list::edges[i] != edges_seen[i];
        edges_seen[i] = gate_list::edges[i];
      end
      reader_busy_before = reader_busy_now;
      reader_busy_now = reader_busy_next;
      band_busy_now = band_busy_next;
      result_busy_before = result_busy_now;
      result_busy_now = result_busy_next;

      // The windows are judged away from core resets and scan shift. A gate may pass the edge
      // that ends a core reset and three more, in which flops behind it take up macro outputs that
      // the reset does not clear.
      if (!dut.core_rst_n || scan_en)
        settle = 5;
      else if (settle != 0)
        settle--;

      if (windows_on && settle == 0) begin
        // Replay reader and band registers: open for replays and while the pipeline or a band
        // capture bit is nonzero, and one edge more
        if (reader_busy_now && !passed_now[index_replay])
          window_fault("replay gate closed on an edge the reader needs");
        if (passed_now[index_replay] && !reader_busy_now && !reader_busy_before)
          window_fault("replay gate open with the reader idle");
        for (int b = 0; b < BANDS; b++) begin
          if (band_busy_now && !passed_now[index_band[b]])
            window_fault($sformatf("band %0d gate closed on an edge the band registers need", b));
          if (passed_now[index_band[b]] && !reader_busy_now && !reader_busy_before)
            window_fault($sformatf("band %0d gate open with the reader idle", b));
        end
        if (reader_busy_now)
          required_edges_checked++;

        // Lane l's read-modify-write: from one edge before its dump gate to one edge after. The
        // dump's base and write mode are loaded an edge ahead of its first step, so the gate may
        // also pass the edge two before a dump. Edge k - 2 is judged, since this looks ahead.
        for (int l = 0; l < LANES; l++) begin
          bit needed;
          bit allowed;
          needed = passed_earliest[index_dump[l]] || passed_earlier[index_dump[l]] || passed_before[index_dump[l]];
          allowed = needed || passed_now[index_dump[l]];
          if (needed && !passed_earlier[index_rmw[l]])
            window_fault($sformatf("rmw %0d gate closed within an edge of its dump gate", l));
          if (!allowed && passed_earlier[index_rmw[l]])
            window_fault($sformatf("rmw %0d gate open away from its dump gate", l));
        end

        // Result port: open while a record arrives, waits in the FIFO or in the output register
        if (result_busy_now && !passed_now[index_result])
          window_fault("result gate closed with a record in flight");
        if (passed_now[index_result] && !result_busy_now && !result_busy_before)
          window_fault("result gate open with no record");
        if (result_busy_now)
          required_edges_checked++;
      end

      // State for the next edge
      reader_busy_next = dut.replay_start || dut.u_replay_reader.active
                      || dut.u_replay_reader.valid_pipe != '0 || dut.band_capture != '0;
      band_busy_next = dut.u_replay_reader.valid_pipe != '0 || dut.band_capture != '0;
      result_busy_next = dut.peak_valid || dut.epoch_valid || dut.u_range_out.fill != '0 || res_valid;
    end
  end

  // Edges passed by each gate over a window
  int unsigned window_start[];

  task automatic window_open();
    window_start = new[gate_count];
    foreach (window_start[i])
      window_start[i] = gate_list::edges[i];
  endtask

  function automatic int unsigned window_edges(int index);
    return gate_list::edges[index] - window_start[index];
  endfunction

  task automatic expect_closed(input int list[$], input string what);
    foreach (list[k])
      check(window_edges(list[k]) == 0,
            $sformatf("%s: %s passed %0d edges", what, gate_list::names[list[k]], window_edges(list[k])));
  endtask

  task automatic show_groups(input string what);
    foreach (group_gates[k])
      $display("  %s: %s %0d edges", what, gate_list::names[group_gates[k]], window_edges(group_gates[k]));
  endtask

  // Idle: the unit and regional gates pass nothing with samples running, and a group gate opens at
  // most once a sample, the only event. With the sample port and the bus quiet every gate of the
  // block is closed. After a search that ends by itself partway through a block, search_ctrl's
  // replay timer runs on and reloads the plan group every 256 cycles, so there a group gate may
  // pass one edge in 256.
  task automatic idle_windows(input string what, input bit search_ended = 1'b0);
    int both[$];
    int samples;
    int unsigned cycles;
    window_open();
    samples = taken_q.size();
    #30us;
    samples = taken_q.size() - samples;
    both = {unit_gates, regional_gates};
    expect_closed(both, {what, ", samples running"});
    show_groups({what, ", samples running"});
    foreach (group_gates[k])
      check(window_edges(group_gates[k]) <= samples + 2,
            $sformatf("%s, samples running: %s passed %0d edges for %0d samples", what,
                      gate_list::names[group_gates[k]], window_edges(group_gates[k]), samples));
    samples_on = 1'b0;
    #2us;
    window_open();
    cycles = gate_list::clock_edges[index_code];
    #15us;
    cycles = gate_list::clock_edges[index_code] - cycles;
    both = {unit_gates, regional_gates, other_gates};
    if (!search_ended)
      both = {both, group_gates};
    expect_closed(both, {what, ", sample port and bus quiet"});
    if (search_ended)
      foreach (group_gates[k])
        check(window_edges(group_gates[k]) <= cycles / 256 + 1,
              $sformatf("%s, sample port and bus quiet: %s passed %0d edges in %0d cycles", what,
                        gate_list::names[group_gates[k]], window_edges(group_gates[k]), cycles));
    samples_on = 1'b1;
    #2us;
  endtask

  // Tracking begins at the hand-over's first sample, up to three blocks after STATUS says so
  task automatic wait_tracking(input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      #2us;
      waited++;
      read_reg(A_IRQ_STATUS, status);
    end while (!status[1] && waited < 100);
    check(status[1], {what, ": TRACKING event"});
  endtask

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

  // Aborted replays: the reader's issue count and the replay and band gates' edges at the abort
  int          aborts = 0;
  int          abort_stage;
  int unsigned abort_replay_edges;
  int unsigned abort_band_edges[BANDS];
  localparam int DRAIN_EDGES = 8;

  // search_ctrl can hold its replay flag after a dwell that ends a search, so an abort counts
  // only when the reader has a replay in flight
  always @(posedge clk_core) begin
    if (dut.core_rst_n && dut.replay_abort && gates_found
        && (dut.u_replay_reader.active || dut.u_replay_reader.valid_pipe != '0)) begin
      aborts++;
      abort_stage = int'(dut.u_replay_reader.count);
      abort_replay_edges = gate_list::edges[index_replay];
      for (int b = 0; b < BANDS; b++)
        abort_band_edges[b] = gate_list::edges[index_band[b]];
    end
  end

  // The pipeline drains in a few edges, then the replay and band gates stay closed
  task automatic drained(input int aborts_before, input string what);
    check(aborts == aborts_before + 1, $sformatf("%s: one replay aborted (%0d)", what, aborts - aborts_before));
    #3us;
    $display("%s: abort at issue %0d, replay gate %0d edges after it", what, abort_stage,
             gate_list::edges[index_replay] - abort_replay_edges);
    check(gate_list::edges[index_replay] - abort_replay_edges <= DRAIN_EDGES,
          $sformatf("%s: replay gate passed %0d edges after the abort", what, gate_list::edges[index_replay] - abort_replay_edges));
    for (int b = 0; b < BANDS; b++)
      check(gate_list::edges[index_band[b]] - abort_band_edges[b] <= DRAIN_EDGES,
            $sformatf("%s: band %0d gate passed %0d edges after the abort", what, b,
                      gate_list::edges[index_band[b]] - abort_band_edges[b]));
  endtask

  // Waits for a replay to start, then for the given number of edges
  task automatic at_replay(input int delay);
    do
      @(posedge clk_core);
    while (!dut.replay_start);
    repeat (delay) @(posedge clk_core);
  endtask

  task automatic configure(input logic [31:0] control);
    write_reg(A_CTRL, control);
    write_reg(A_DWELL, 32'd1);
    write_reg(A_THRESHOLD, 32'd6000);
    write_reg(A_NCO_RATE, 32'h400000);
    write_reg(A_LOOP, 32'h04040408);
  endtask

  int offset;

  // The offset puts the signal near hypothesis target
  task automatic aim(input int target);
    offset = int'(SIGNAL_POSITION) + taken_q.size() + 8 - 2 * target;
    write_reg(A_CODE_OFFSET, 32'(offset));
  endtask

  task automatic start_search(input int target);
    aim(target);
    write_reg(A_IRQ_STATUS, 32'h7F);
    records.delete();
    write_reg(A_COMMAND, 32'd1);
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

  // The peak record and registers of a one-sweep dwell against the model
  task automatic check_peak(input string what, input bit follows);
    logic [31:0] value;
    logic [31:0] ref_sample;
    int peaks;
    logic [63:0] record;
    read_reg(A_REF_SAMPLE, ref_sample);
    check(model_search(int'(ref_sample), offset), {what, ": samples of the dwell taken"});
    peaks = 0;
    record = '0;
    foreach (records[k])
      if (records[k][63:62] == REC_PEAK) begin
        peaks++;
        if (peaks == 1)
          record = records[k];
      end
    check(peaks == 1 && record == {REC_PEAK, 1'b0, follows, 16'd0, 1'b0, 11'(model_peak_hyp), model_peak_value},
          $sformatf("%s: peak record %h (%0d), model hypothesis %0d value %0d", what, record, peaks, model_peak_hyp,
                    model_peak_value));
    read_reg(A_PEAK_VALUE, value);
    check(value == model_peak_value, {what, ": PEAK_VALUE"});
    read_reg(A_PEAK_INFO, value);
    check(value == {16'd0, 5'd0, 11'(model_peak_hyp)}, {what, ": PEAK_INFO"});
  endtask

  // A whole one-sweep search to idle: records, registers and every bank word exact
  task automatic next_search(input string what, input int target);
    logic [31:0] value;
    int wrong;
    configure(32'h0);
    start_search(target);
    wait_state(2'd0, {what, ": search ends in idle"});
    #1us;
    check_peak(what, 1'b0);
    read_reg(A_STAT_REPLAYS, value);
    check(value == WINDOWS, $sformatf("%s: %0d replays", what, value));
    read_banks();
    wrong = 0;
    for (int h = 0; h < HYPOTHESES; h++)
      if (bank_copy[h % LANES][h / LANES] != model_acc[h])
        wrong++;
    check(wrong == 0, $sformatf("%s: every bank word equals the model (%0d differ)", what, wrong));
  endtask

  task automatic reset_pulse(input bit core, input bit smp, input bit bus_side);
    if (core) rst_core_n = 1'b0;
    if (smp) rst_smp_n = 1'b0;
    if (bus_side) hresetn = 1'b0;
    #400ns;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    if (bus_side) begin
      @(posedge hclk);
      hresetn <= 1'b1;
    end
    #2us;
  endtask

  logic [31:0] value;
  int          aborts_before;
  int          stop_delays[2] = '{4, 242};
  int          start_delays[2] = '{2, 120};
  int          reset_delays[3] = '{1, 128, 253};

  initial begin
    #1;
    sort_gates();
    begin
      realtime edge_time;
      @(posedge clk_core);
      edge_time = $realtime;
      @(posedge clk_core);
      $display("clk_core period %.3f ns", $realtime - edge_time);
      check($realtime - edge_time > 6.0 && $realtime - edge_time < 7.5, "clk_core period of a grade");
    end
    check(gates_found, "replay, band, rmw and result gates present beside the regional gates");
    if (!gates_found) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "gates_abort_tb failed");
    end
    reset_all();
    windows_on = 1'b1;

    // Hand-over: continuous dwells, so the next dwell's replay is cut short
    configure(32'h3);
    aborts_before = aborts;
    start_search(300);
    wait_state(2'd2, "hand-over: tracking starts");
    check_peak("hand-over", 1'b1);
    drained(aborts_before, "hand-over");
    wait_tracking("hand-over");
    begin
      int closed[$];
      window_open();
      #30us;
      closed = {index_replay, index_code};
      for (int b = 0; b < BANDS; b++)
        closed.push_back(index_band[b]);
      for (int l = 0; l < LANES; l++) begin
        closed.push_back(index_lane[l]);
        closed.push_back(index_dump[l]);
        closed.push_back(index_rmw[l]);
      end
      expect_closed(closed, "tracking after the hand-over");
    end
    write_reg(A_COMMAND, 32'd2);
    next_search("after the hand-over", 1500);

    // STOP early and late in a replay
    for (int k = 0; k < 2; k++) begin
      int delay;
      delay = stop_delays[k];
      configure(32'h1);
      aborts_before = aborts;
      start_search(600);
      at_replay(delay);
      write_reg(A_COMMAND, 32'd2);
      drained(aborts_before, $sformatf("STOP %0d edges into a replay", delay));
      idle_windows("idle after STOP");
      next_search("after STOP", 100 + 400 * k);
    end

    // START early and late in a replay: the new search is the next search
    for (int k = 0; k < 2; k++) begin
      int delay;
      delay = start_delays[k];
      configure(32'h1);
      aborts_before = aborts;
      start_search(800);
      configure(32'h0);
      aim(1900 - 700 * k);
      at_replay(delay);
      records.delete();
      write_reg(A_COMMAND, 32'd1);
      drained(aborts_before, $sformatf("START %0d edges into a replay", delay));
      wait_state(2'd0, "START: the new search ends in idle");
      #1us;
      check_peak("after START", 1'b0);
      idle_windows("idle after the new search", 1'b1);
    end

    // The sample-side reset alone, at the start, middle and end of a replay
    for (int k = 0; k < 3; k++) begin
      int delay;
      delay = reset_delays[k];
      configure(32'h1);
      aborts_before = aborts;
      start_search(1000);
      at_replay(delay);
      reset_pulse(1'b0, 1'b1, 1'b0);
      drained(aborts_before, $sformatf("rst_smp_n %0d edges into a replay", delay));
      read_reg(A_IRQ_STATUS, value);
      check(value[3], "rst_smp_n: SAMPLE_LOST");
      read_reg(A_STATUS, value);
      check(value[1:0] == 2'd0, "rst_smp_n: idle");
      idle_windows("idle after rst_smp_n");
      next_search("after rst_smp_n", 200 + 700 * k);
    end

    // Each reset alone, and all three, in a search or in tracking
    configure(32'h1);
    start_search(1200);
    at_replay(77);
    rst_core_n = 1'b0;
    begin
      bit error;
      bus(1'b1, A_COMMAND, 32'd1, value, error);
      check(error, "rst_core_n: a START in the core reset gets ERROR");
    end
    #400ns;
    rst_core_n = 1'b1;
    #2us;
    read_reg(A_IRQ_STATUS, value);
    check(value[5], "rst_core_n: CORE_RESET");
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd0, "rst_core_n: idle");
    idle_windows("idle after rst_core_n in a search");
    next_search("after rst_core_n", 1700);

    configure(32'h2);
    start_search(400);
    wait_state(2'd2, "tracking before rst_smp_n");
    wait_tracking("before rst_smp_n");
    #10us;
    write_reg(A_IRQ_STATUS, 32'h7F);
    reset_pulse(1'b0, 1'b1, 1'b0);
    read_reg(A_IRQ_STATUS, value);
    check(value[3], "rst_smp_n in tracking: SAMPLE_LOST");
    idle_windows("idle after rst_smp_n in tracking");
    next_search("after rst_smp_n in tracking", 1000);

    // The bus reset leaves the search running with its configuration
    configure(32'h0);
    start_search(1800);
    at_replay(140);
    reset_pulse(1'b0, 1'b0, 1'b1);
    read_reg(A_CTRL, value);
    check(value == 32'd0, "hresetn: CTRL at its reset value");
    wait_state(2'd0, "hresetn: the search runs on to idle");
    #1us;
    check_peak("search through hresetn", 1'b0);
    idle_windows("idle after hresetn", 1'b1);

    configure(32'h2);
    start_search(900);
    wait_state(2'd2, "tracking before all resets");
    wait_tracking("before all resets");
    #10us;
    reset_pulse(1'b1, 1'b1, 1'b1);
    idle_windows("idle after all resets");
    next_search("after all resets", 50);

    check(required_edges_checked > 20000, $sformatf("edges with work behind a gate checked (%0d)", required_edges_checked));
    foreach (window_faults[what])
      $display("window fault %0d times: %s", window_faults[what], what);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gates_abort_tb failed");
    $finish;
  end

  initial begin
    #8ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gates_abort_tb timed out");
  end

endmodule
