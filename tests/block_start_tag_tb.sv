// START tags on the whole block: a second START close behind the first, and a START against a block's end
`timescale 1ns/1ps

module block_start_tag_tb;
  import rngcorr_pkg::*;

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_CODE_OFFSET = 12'h00C;
  localparam logic [11:0] A_DWELL = 12'h010;
  localparam logic [11:0] A_THRESHOLD = 12'h014;
  localparam logic [11:0] A_REF_SAMPLE = 12'h04C;
  localparam real SAMPLE_PERIOD_NS = 83.333;

  localparam real CORE_PERIOD_NS = 7.14;
  `include "rngcorr_harness.svh"
  `include "rngcorr_stream.svh"

  // Samples up to the end of the dwell's last block
  function automatic int dwell_end(int ref_count);
    int first;
    first = (BLOCK_SAMPLES - (ref_count % BLOCK_SAMPLES)) % BLOCK_SAMPLES;
    return ref_count + first + BLOCK_SAMPLES * DWELL_BLOCKS;
  endfunction

  // Records taken at the result port
  logic [63:0] records[$];

  always @(posedge clk_core) begin
    if (res_valid && res_ready)
      records.push_back(res_data);
  end

  // Blocks reaching the core, numbered from block 0, and the first one accepted after each START
  int blocks_ready = 0;
  int first_block = -1;
  bit first_wanted = 1'b0;

  always @(negedge clk_core) begin
    if (dut.core_rst_n) begin
      if (dut.cmd_start && !dut.cmd_stop) begin
        first_wanted = 1'b1;
        first_block = -1;
      end
      if (dut.block_ready) begin
        if (dut.u_search_ctrl.accept_block && first_wanted) begin
          first_block = blocks_ready;
          first_wanted = 1'b0;
        end
        blocks_ready++;
      end
    end
  end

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

  // One-sweep dwells. The code offset puts the received code near hypothesis TARGET for a
  // reference sample LEAD samples from now.
  localparam int TARGET = 1000;
  int offset;

  task automatic configure(input bit continuous, input int lead);
    write_reg(A_CTRL, {31'd0, continuous});
    write_reg(A_DWELL, 32'd1);
    write_reg(A_THRESHOLD, 32'hFFFFFFFF);
    offset = int'(SIGNAL_POSITION) + taken_q.size() + lead - 2 * TARGET;
    write_reg(A_CODE_OFFSET, 32'(offset));
  endtask

  // Holds hclk once so that the next write's address phase ends, and the subordinate takes the
  // address, at the given time, at least 60 ns ahead
  task automatic address_at(input realtime taken);
    @(posedge hclk);
    check(taken >= $realtime + 40.0, $sformatf("address phase placed at %0.3f ns", taken));
    hclk_stretch = taken - ($realtime + 40.0);
  endtask

  // The first peak record of the search begun by the last START, checked against the hypothesis
  // that REF_SAMPLE and CODE_OFFSET give and against the model
  localparam int PEAK_FLOOR = 150 * AMPLITUDE;

  task automatic check_search(input string what);
    int failed_before;
    logic [63:0] record;
    logic [31:0] ref_sample;
    bit found;
    bit modelled;
    longint delay;
    int hypothesis;
    int low;
    int high;
    int waited;

    failed_before = failed;
    found = 1'b0;
    waited = 0;
    while (!found && waited < 400) begin
      foreach (records[k])
        if (!found && records[k][63:62] == REC_PEAK && records[k][59:44] == 16'd0) begin
          record = records[k];
          found = 1'b1;
        end
      if (!found) begin
        #1us;
        waited++;
      end
    end
    check(found, $sformatf("%s: peak record of dwell 0", what));
    if (!found) begin
      $display("%s: no peak record, FAIL", what);
      return;
    end

    // A record that comes a block early arrives before the samples it should cover
    read_reg(A_REF_SAMPLE, ref_sample);
    waited = 0;
    while (dwell_end(int'(ref_sample)) > taken_q.size() && waited < 60) begin
      #1us;
      waited++;
    end
    modelled = model_search(int'(ref_sample), offset);
    check(modelled, $sformatf("%s: samples of the dwell taken", what));

    // Sample n = count - REF_SAMPLE carries code position SIGNAL_POSITION + count, so the received
    // code matches k(n, h) at 2h = delay. An odd delay lies between two hypotheses.
    delay = SIGNAL_POSITION + longint'(ref_sample) - longint'(offset);
    low = int'(delay >>> 1);
    high = int'((delay + 1) >>> 1);
    hypothesis = int'(record[42:32]);

    check(hypothesis == low || hypothesis == high,
          $sformatf("%s: peak hypothesis %0d, REF_SAMPLE %0d gives %0d.%0d", what, hypothesis, ref_sample, low,
                    delay[0] ? 5 : 0));
    check(record[31:0] >= 32'(PEAK_FLOOR), $sformatf("%s: peak value %0d below %0d", what, record[31:0], PEAK_FLOOR));
    if (modelled)
      check(record == {REC_PEAK, 1'b0, 1'b0, 16'd0, 1'b0, 11'(model_peak_hyp), model_peak_value},
            $sformatf("%s: peak record %h, model hypothesis %0d value %0d", what, record, model_peak_hyp,
                      model_peak_value));

    // Probes: the first block accepted and the first-sample offset come from the reference sample
    check(first_block >= 0 && longint'(first_block) * BLOCK_SAMPLES >= longint'(ref_sample)
          && longint'(first_block) * BLOCK_SAMPLES < longint'(ref_sample) + longint'(BLOCK_SAMPLES),
          $sformatf("%s: first block accepted %0d, REF_SAMPLE %0d", what, first_block, ref_sample));
    check(dut.u_search_ctrl.first_offset == 8'(-ref_sample),
          $sformatf("%s: first_offset %0d, REF_SAMPLE %0d", what, dut.u_search_ctrl.first_offset, ref_sample));

    $display("%s: REF_SAMPLE %0d, peak hypothesis %0d value %0d, expected %0d value %0d, first block %0d, %s",
             what, ref_sample, hypothesis, record[31:0], model_peak_hyp, model_peak_value, first_block,
             failed == failed_before ? string'("ok") : string'("FAIL"));
  endtask

  // Points that failed, by part
  string failing[2][$];

  // Part 1: two STARTs without CONTINUOUS. The first START's address is taken PHASE ns after a
  // clk_smp edge, and the manager starts the second write SPACING hclk edges after the edge that
  // completes the first, so its address phase begins SPACING + 1 cycles after that edge.
  task automatic two_starts(input int spacing, input real phase);
    string what;
    int failed_before;
    what = $sformatf("two STARTs %0d apart, phase %0.1f", spacing, phase);
    failed_before = failed;
    configure(1'b0, 8 + spacing / 4);
    @(posedge clk_smp);
    address_at($realtime + SAMPLE_PERIOD_NS + phase);
    records.delete();
    write_reg(A_COMMAND, 32'd1);
    repeat (spacing) @(posedge hclk);
    write_reg(A_COMMAND, 32'd1);
    check_search(what);
    if (failed != failed_before)
      failing[0].push_back($sformatf("%0d/%0.1f", spacing, phase));
  endtask

  // Part 2: a running search is restarted by a START whose address is taken LATE ns after the
  // clk_smp edge that took a block's last sample
  task automatic start_after_block(input real late);
    string what;
    int failed_before;
    what = $sformatf("START %0.1f ns after a block end", late);
    failed_before = failed;
    while (taken_q.size() % BLOCK_SAMPLES > BLOCK_SAMPLES - 16)
      @(block_end);
    configure(1'b1, BLOCK_SAMPLES - taken_q.size() % BLOCK_SAMPLES + 2);
    @(block_end);
    address_at(block_end_time + late);
    records.delete();
    write_reg(A_COMMAND, 32'd1);
    check_search(what);
    if (failed != failed_before)
      failing[1].push_back($sformatf("%0.1f", late));
  endtask

  initial begin
    bit full;
    real phases[$];
    int spacings[$];
    real lates[$];

    full = $test$plusargs("full");
    failures_shown = 40;

    // Every spacing at one clk_smp phase, and STARTs from 100 to 220 ns after a block's end, 1 ns
    // apart from 130 to 150 ns and 10 ns apart elsewhere. +full runs four phases and the whole
    // range in 0.5 ns steps.
    if (full) begin
      phases = '{0.0, 20.0, 40.0, 60.0};
      for (int s = 0; s <= 40; s++)
        spacings.push_back(s);
      for (int t = 200; t <= 440; t++)
        lates.push_back(real'(t) / 2.0);
    end else begin
      phases = '{20.0};
      for (int s = 0; s <= 40; s++)
        spacings.push_back(s);
      for (int t = 100; t < 130; t += 10)
        lates.push_back(real'(t));
      for (int t = 130; t <= 150; t++)
        lates.push_back(real'(t));
      for (int t = 160; t <= 220; t += 10)
        lates.push_back(real'(t));
    end

    reset_all();

    foreach (phases[p])
      foreach (spacings[k])
        two_starts(spacings[k], phases[p]);

    // A running search to restart
    configure(1'b1, 8);
    records.delete();
    write_reg(A_COMMAND, 32'd1);
    check_search("running search");
    foreach (lates[k])
      start_after_block(lates[k]);

    $display("part 1, two STARTs: %0d of %0d points fail%s", failing[0].size(), phases.size() * spacings.size(),
             failing[0].size() != 0 ? {" (spacing/phase): ", listed(failing[0])} : "");
    $display("part 2, START after a block end: %0d of %0d points fail%s", failing[1].size(), lates.size(),
             failing[1].size() != 0 ? {" (ns): ", listed(failing[1])} : "");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "block_start_tag_tb failed");
    $finish;
  end

  function automatic string listed(string items[$]);
    string text;
    text = "";
    foreach (items[k])
      text = {text, k == 0 ? "" : " ", items[k]};
    return text;
  endfunction

  initial begin
    #200ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "block_start_tag_tb timed out");
  end

endmodule
