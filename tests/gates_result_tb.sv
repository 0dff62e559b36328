// Result gate on the whole block: res_ready held low across epoch records, then random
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

module gates_result_tb;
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
  // Records made inside the block, in the order range_out takes them
  logic [63:0] made[$];
  int          epoch_pulses = 0;

  always @(posedge clk_core) begin
    if (dut.core_rst_n && dut.peak_valid)
      made.push_back(dut.peak_record);
    if (dut.core_rst_n && dut.epoch_valid)
      made.push_back(dut.epoch_record);
    if (res_epoch)
      epoch_pulses++;
  end

  // res_data must hold still while a record waits
  logic [63:0] held_data;
  bit          held = 1'b0;
  int          unstable = 0;

  always @(posedge clk_core) begin
    if (held && res_valid && res_data != held_data)
      unstable++;
    held = res_valid && !res_ready;
    held_data = res_data;
  end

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

  task automatic compare_taken(input int first_made, input int count, input int first_taken, input string what);
    for (int k = 0; k < count; k++) begin
      bit ok;
      ok = first_made + k < made.size() && first_taken + k < records.size()
           && records[first_taken + k] == made[first_made + k];
      check(ok, $sformatf("%s: record %0d taken in order", what, k));
    end
  endtask

  logic [31:0] value;
  int          stall_made;
  int          stall_epochs;
  int          lost;
  int          taken_before;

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
      $fatal(1, "gates_result_tb failed");
    end
    reset_all();
    windows_on = 1'b1;

    // One-sweep dwell and tracking with an epoch every 16 chips, res_ready low from the start
    write_reg(A_CTRL, 32'h2);
    write_reg(A_DWELL, 32'd1);
    write_reg(A_THRESHOLD, 32'd6000);
    write_reg(A_NCO_RATE, 32'h400000);
    write_reg(A_LOOP, 32'h04040408);
    write_reg(A_CODE_OFFSET, 32'(int'(SIGNAL_POSITION) + taken_q.size() + 8 - 2 * 900));
    write_reg(A_IRQ_STATUS, 32'h7F);
    @(negedge clk_core);
    res_ready = 1'b0;
    records.delete();
    made.delete();
    epoch_pulses = 0;
    write_reg(A_COMMAND, 32'd1);
    wait_state(2'd2, "search hands over to tracking");

    // Across eight epochs or more: the output register and the FIFO keep the first five records
    while (made.size() < 10)
      #1us;
    #3us;
    stall_made = made.size();
    stall_epochs = 0;
    foreach (made[k])
      if (made[k][63:62] == REC_EPOCH)
        stall_epochs++;
    check(records.size() == 0, "nothing taken while res_ready is low");
    check(res_valid && res_data == made[0], "the first record waits in the output register");
    check(made[0][63:62] == REC_PEAK, "the peak record comes first");
    check(epoch_pulses == stall_epochs, $sformatf("res_epoch for every epoch, lost ones too (%0d of %0d)",
                                                  epoch_pulses, stall_epochs));
    check(dut.u_range_out.fill == 3'd4, "the FIFO holds four records");
    read_reg(A_IRQ_STATUS, value);
    check(value[4], "RECORD_LOST set");
    $display("stall: %0d records made, %0d epochs, result gate %0d edges", stall_made, stall_epochs,
             gate_list::edges[index_result]);

    // Release: five records in order, then every later record
    write_reg(A_IRQ_STATUS, 32'h10);
    @(negedge clk_core);
    res_ready = 1'b1;
    repeat (8) @(negedge clk_core);
    check(records.size() == 5, $sformatf("five records kept through the stall (%0d)", records.size()));
    compare_taken(0, 5, 0, "after the stall");
    lost = stall_made - 5;
    check(!res_valid && dut.u_range_out.fill == 3'd0, "output register and FIFO empty after the stall");

    // The result gate closes once the output register is empty, until the next record arrives
    begin
      int unsigned edges_start;
      edges_start = gate_list::edges[index_result];
      while (!dut.epoch_valid)
        @(negedge clk_core);
      check(gate_list::edges[index_result] - edges_start <= 1,
            $sformatf("result gate passed %0d edges with no record", gate_list::edges[index_result] - edges_start));
    end

    // Later records are all delivered, with res_ready random and in long stalls
    taken_before = records.size();
    for (int k = 0; k < 40; k++) begin
      @(negedge clk_core);
      res_ready = k % 4 == 0 ? 1'b0 : 1'($urandom_range(1));
      repeat ($urandom_range(400)) @(negedge clk_core);
    end
    res_ready = 1'b1;
    repeat (8) @(negedge clk_core);
    read_reg(A_IRQ_STATUS, value);
    check(!value[4], "no record lost with short stalls");
    check(records.size() - taken_before >= 4, $sformatf("records taken with res_ready random (%0d)",
                                                        records.size() - taken_before));
    compare_taken(stall_made, made.size() - stall_made, taken_before, "res_ready random");
    check(made.size() - lost == records.size(), $sformatf("every record kept is taken once (%0d made, %0d lost, %0d taken)",
                                                          made.size(), lost, records.size()));
    check(unstable == 0, $sformatf("res_data held while waiting (%0d changes)", unstable));

    // STOP with a record waiting: the port drains and the gate closes
    @(negedge clk_core);
    res_ready = 1'b0;
    while (!res_valid)
      @(negedge clk_core);
    write_reg(A_COMMAND, 32'd2);
    #5us;
    check(res_valid, "a waiting record stays after STOP");
    @(negedge clk_core);
    res_ready = 1'b1;
    #2us;
    begin
      int unsigned edges_start;
      edges_start = gate_list::edges[index_result];
      #20us;
      check(gate_list::edges[index_result] == edges_start, "result gate closed in idle after the records drained");
    end
    compare_taken(stall_made, made.size() - stall_made, 5, "after the stall, through STOP");

    check(required_edges_checked > 1000, $sformatf("edges with work behind a gate checked (%0d)", required_edges_checked));
    foreach (window_faults[what])
      $display("window fault %0d times: %s", window_faults[what], what);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gates_result_tb failed");
    $finish;
  end

  initial begin
    #3ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gates_result_tb timed out");
  end

endmodule
