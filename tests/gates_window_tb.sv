// Unit and group clock gates on the whole block: edge windows, bank reads and scan shift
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

module gates_window_tb;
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

  // A BANK_DATA read returns the bank word, and only lane l's rmw and dump gates pass edges for it
  task automatic bank_reads(input string what, input bit against_model);
    logic [31:0] value;
    int hyps[$];
    hyps = '{model_peak_hyp, (model_peak_hyp + 1) % HYPOTHESES, 2, 3, 12, 13, 22, 23, 1030, 2047};
    read_banks();
    foreach (hyps[k]) begin
      int h;
      int lane;
      h = hyps[k];
      lane = h % LANES;
      write_reg(A_BANK_ADDR, 32'(h));
      window_open();
      read_reg(A_BANK_DATA, value);
      check(value == bank_copy[lane][h / LANES],
            $sformatf("%s: BANK_DATA of %0d reads %h, the bank holds %h", what, h, value, bank_copy[lane][h / LANES]));
      if (against_model)
        check(value == model_acc[h], $sformatf("%s: BANK_DATA of %0d reads %h, model %h", what, h, value, model_acc[h]));
      check(window_edges(index_rmw[lane]) > 0, $sformatf("%s: rmw %0d gate passes edges for a read of %0d", what, lane, h));
      check(window_edges(index_dump[lane]) > 0, $sformatf("%s: dump %0d gate passes edges for a read of %0d", what, lane, h));
      for (int l = 0; l < LANES; l++)
        if (l != lane)
          check(window_edges(index_rmw[l]) == 0, $sformatf("%s: rmw %0d gate passes %0d edges for a read of lane %0d",
                                                           what, l, window_edges(index_rmw[l]), lane));
    end

    // Back to back: BANK_ADDR steps through the lanes
    write_reg(A_BANK_ADDR, 32'(HYPOTHESES - 3));
    for (int k = 0; k < 6; k++) begin
      int h;
      h = (HYPOTHESES - 3 + k) % HYPOTHESES;
      read_reg(A_BANK_DATA, value);
      check(value == bank_copy[h % LANES][h / LANES],
            $sformatf("%s: stepped BANK_DATA of %0d reads %h, the bank holds %h", what, h, value, bank_copy[h % LANES][h / LANES]));
    end
  endtask

  string       group_units[3] = '{"u_search_ctrl.", "u_track_loop.", "u_ahb_regs."};
  logic [31:0] value;
  logic [31:0] ref_sample;
  int          offset;
  int          peak_records;
  int          epoch_records;
  int          replays;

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
    $display("%0d clock gates: %0d unit, %0d regional, %0d group, %0d other", gate_count, unit_gates.size(),
             regional_gates.size(), group_gates.size(), other_gates.size());
    foreach (group_gates[k])
      $display("  group gate %s", gate_list::names[group_gates[k]]);
    foreach (other_gates[k])
      $display("  other gate %s", gate_list::names[other_gates[k]]);
    check(gates_found, "replay, band, rmw and result gates present beside the regional gates");
    check(unit_gates.size() == 2 + BANDS + LANES, "unit gates are the replay, band, rmw and result gates");
    check(regional_gates.size() == 17, "seventeen regional gates");
    foreach (group_units[u]) begin
      int count;
      count = 0;
      foreach (group_gates[k])
        if (gate_list::names[group_gates[k]].substr(0, group_units[u].len() - 1) == group_units[u])
          count++;
      check(count > 0, $sformatf("group gates in %s (%0d)", group_units[u], count));
    end
    if (!gates_found) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "gates_window_tb failed");
    end
    reset_all();

    // Scan shift opens every gate, on its own clock
    @(negedge clk_core);
    window_open();
    begin
      int unsigned clock_start[];
      clock_start = new[gate_count];
      foreach (clock_start[i])
        clock_start[i] = gate_list::clock_edges[i];
      scan_en = 1'b1;
      repeat (40) @(negedge clk_core);
      scan_en = 1'b0;
      foreach (clock_start[i]) begin
        int unsigned clocks;
        clocks = gate_list::clock_edges[i] - clock_start[i];
        check(clocks > 0 && window_edges(i) + 1 >= clocks,
              $sformatf("scan_en: %s passes %0d of %0d edges", gate_list::names[i], window_edges(i), clocks));
      end
    end
    reset_all();
    windows_on = 1'b1;

    // Idle after reset
    idle_windows("idle after reset");
    bank_reads("idle after reset", 1'b0);

    // One-sweep dwell, hand-over to tracking with an epoch every 16 chips
    write_reg(A_CTRL, 32'h2);
    write_reg(A_DWELL, 32'd1);
    write_reg(A_THRESHOLD, 32'd6000);
    write_reg(A_NCO_RATE, 32'h400000);
    write_reg(A_LOOP, 32'h04040408);
    offset = int'(SIGNAL_POSITION) + taken_q.size() + 8 - 2 * 700;
    write_reg(A_CODE_OFFSET, 32'(offset));
    write_reg(A_IRQ_STATUS, 32'h7F);
    records.delete();
    window_open();
    write_reg(A_COMMAND, 32'd1);

    // Search: the reader and band gates run the replays, the rmw gates the dumps
    begin
      int waited;
      waited = 0;
      do begin
        #5us;
        waited++;
        read_reg(A_STATUS, value);
      end while (value[1:0] != 2'd2 && waited < 100);
      check(value[1:0] == 2'd2, "search hands over to tracking");
    end
    read_reg(A_STAT_REPLAYS, value);
    replays = int'(value);
    check(replays == WINDOWS, $sformatf("one sweep of replays (%0d)", replays));
    check(window_edges(index_replay) >= 256 * replays, $sformatf("replay gate passed %0d edges in %0d replays",
                                                                window_edges(index_replay), replays));
    for (int b = 0; b < BANDS; b++)
      check(window_edges(index_band[b]) >= 256 * replays, $sformatf("band %0d gate passed %0d edges in %0d replays", b,
                                                                   window_edges(index_band[b]), replays));
    for (int l = 0; l < LANES; l++)
      check(window_edges(index_rmw[l]) > window_edges(index_dump[l]) && window_edges(index_dump[l]) >= replays * DUMP_STEPS,
            $sformatf("rmw %0d gate passed %0d edges around %0d dump edges", l, window_edges(index_rmw[l]),
                      window_edges(index_dump[l])));
    show_groups("search");

    read_reg(A_REF_SAMPLE, ref_sample);
    check(model_search(int'(ref_sample), offset), "samples of the dwell taken");
    read_banks();
    begin
      int wrong;
      wrong = 0;
      for (int h = 0; h < HYPOTHESES; h++)
        if (bank_copy[h % LANES][h / LANES] != model_acc[h]) begin
          wrong++;
          if (wrong <= 4)
            $display("  bank word of %0d holds %h, model %h", h, bank_copy[h % LANES][h / LANES], model_acc[h]);
        end
      check(wrong == 0, $sformatf("every bank word equals the model (%0d differ)", wrong));
    end
    check(records.size() >= 1 && records[0] == {REC_PEAK, 1'b0, 1'b1, 16'd0, 1'b0, 11'(model_peak_hyp), model_peak_value},
          $sformatf("peak record %h, model hypothesis %0d value %0d", records.size() != 0 ? records[0] : 64'd0,
                    model_peak_hyp, model_peak_value));
    read_reg(A_PEAK_VALUE, value);
    check(value == model_peak_value, "PEAK_VALUE");
    read_reg(A_PEAK_INFO, value);
    check(value == {16'd0, 5'd0, 11'(model_peak_hyp)}, "PEAK_INFO");
    $display("peak hypothesis %0d value %0d, reference sample %0d", model_peak_hyp, model_peak_value, ref_sample);

    // Tracking: nothing replays or dumps, and the result gate runs only for the epoch records
    wait_tracking("tracking");
    window_open();
    records.delete();
    #60us;
    begin
      int closed[$];
      epoch_records = 0;
      foreach (records[k])
        if (records[k][63:62] == REC_EPOCH)
          epoch_records++;
      check(epoch_records >= 8, $sformatf("epoch records in tracking (%0d)", epoch_records));
      closed = {index_replay, index_code};
      for (int b = 0; b < BANDS; b++)
        closed.push_back(index_band[b]);
      for (int l = 0; l < LANES; l++) begin
        closed.push_back(index_rmw[l]);
        closed.push_back(index_dump[l]);
        closed.push_back(index_lane[l]);
      end
      expect_closed(closed, "tracking");
      check(window_edges(index_result) >= epoch_records && window_edges(index_result) <= 8 * epoch_records,
            $sformatf("result gate passed %0d edges for %0d epoch records", window_edges(index_result), epoch_records));
      show_groups("tracking");
    end
    bank_reads("tracking", 1'b1);
    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd2, "still tracking after the bank reads");

    // Idle after STOP
    write_reg(A_COMMAND, 32'd2);
    #2us;
    idle_windows("idle after STOP");
    bank_reads("idle after STOP", 1'b1);

    check(required_edges_checked > 5000, $sformatf("edges with work behind a gate checked (%0d)", required_edges_checked));
    foreach (window_faults[what])
      $display("window fault %0d times: %s", window_faults[what], what);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gates_window_tb failed");
    $finish;
  end

  initial begin
    #3ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gates_window_tb timed out");
  end

endmodule
