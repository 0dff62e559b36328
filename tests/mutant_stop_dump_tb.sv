// STOP around the edge that triggers a replay's dump: the command wins that edge
`timescale 1ns/1ps

module mutant_stop_dump_tb;
  import rngcorr_pkg::*;

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_CODE_OFFSET = 12'h00C;
  localparam logic [11:0] A_DWELL = 12'h010;
  localparam logic [11:0] A_THRESHOLD = 12'h014;
  localparam logic [11:0] A_BANK_ADDR = 12'h028;
  localparam logic [11:0] A_STATUS = 12'h040;
  localparam logic [11:0] A_REF_SAMPLE = 12'h04C;
  localparam logic [11:0] A_BANK_DATA = 12'h058;
  localparam logic [11:0] A_STAT_REPLAYS = 12'h060;
  localparam logic [11:0] A_STAT_UPDATES = 12'h064;

  localparam real CORE_PERIOD_NS = 6.25;
  `include "rngcorr_harness.svh"
  `include "rngcorr_stream.svh"

  // First-sweep words of one window, replayed on searched block window / 10
  logic [31:0] model_words[CORRELATORS];

  function automatic bit model_window(int ref_count, int offset, int window);
    int first;
    int block_first;
    first = (BLOCK_SAMPLES - (ref_count % BLOCK_SAMPLES)) % BLOCK_SAMPLES;
    block_first = ref_count + first + BLOCK_SAMPLES * (window / REPLAYS_PER_BLOCK);
    if (block_first + BLOCK_SAMPLES > taken_q.size())
      return 1'b0;
    for (int j = 0; j < CORRELATORS; j++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < BLOCK_SAMPLES; n++) begin
        int level;
        level = code_level(longint'(offset + first + BLOCK_SAMPLES * (window / REPLAYS_PER_BLOCK) + n
                                    + 2 * (window * CORRELATORS + j)));
        sum_i += level * taken_i[block_first + n];
        sum_q += level * taken_q[block_first + n];
      end
      model_words[j] = 32'((sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q));
    end
    return 1'b1;
  endfunction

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

  // Core cycles, and for each search the cycles in which a replay's last sample stands two stages
  // ahead of the band registers (the dump is triggered at the edge that ends that cycle) and the
  // first cycle with STOP at search_ctrl
  longint  core_cycle = 0;
  realtime core_edge_time;
  longint  last_cycles[$];
  longint  stop_cycle;
  longint  replay_cycles[$];

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(negedge clk_core) begin
    if (dut.core_rst_n) begin
      if (dut.u_replay_reader.ahead_complete)
        last_cycles.push_back(core_cycle);
      if (dut.cmd_stop && stop_cycle < 0)
        stop_cycle = core_cycle;
      if (dut.replay_start)
        replay_cycles.push_back(core_cycle);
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

  // Continuous dwells of one sweep, so a STOP is the only end
  int offset;

  task automatic start_search(input int target);
    write_reg(A_CTRL, 32'h1);
    write_reg(A_DWELL, 32'd1);
    write_reg(A_THRESHOLD, 32'hFFFFFFFF);
    offset = int'(SIGNAL_POSITION) + taken_q.size() + 8 - 2 * target;
    write_reg(A_CODE_OFFSET, 32'(offset));
    last_cycles.delete();
    replay_cycles.delete();
    stop_cycle = -1;
    write_reg(A_COMMAND, 32'd1);
  endtask

  // Holds hclk so that its next rising edge comes a quarter period into core cycle start_cycle. A
  // write started then reaches search_ctrl a fixed number of cycles later.
  task automatic hclk_into(input longint start_cycle);
    realtime rise;
    @(posedge hclk);
    rise = core_edge_time + real'(start_cycle - core_cycle) * 2.0 * core_half + core_half / 2.0;
    hclk_stretch = rise - ($realtime + 20.0);
  endtask

  // Offsets of the STOP cycle from the last-sample cycle of the searched replay, and how often each
  // was reached
  int landed[int];
  int stop_lead;
  int discriminating = 0;

  // One search, stopped so that STOP reaches search_ctrl SHIFT cycles after the cycle in which
  // replay TARGET's last sample stands ahead of the band registers
  localparam int TARGET = 3;

  task automatic stopped_search(input int trial, input int shift);
    logic [31:0] value;
    logic [31:0] old_words[LANES][BANK_WORDS];
    logic [31:0] ref_sample;
    int counted;
    int landing;
    int wrong_new;
    int wrong_old;
    int differ;
    longint last_expected;

    read_banks();
    old_words = bank_copy;
    start_search(100 + 140 * trial);

    // Replay TARGET's last sample is ahead of the bands 259 cycles after its start
    while (replay_cycles.size() <= TARGET)
      @(posedge clk_core);
    last_expected = replay_cycles[TARGET] + 259;
    while (core_cycle < last_expected - stop_lead - 12)
      @(posedge clk_core);
    hclk_into(last_expected + shift - stop_lead);
    write_reg(A_COMMAND, 32'd2);
    #2us;

    check(stop_cycle >= 0, $sformatf("trial %0d: STOP reaches the core", trial));
    landing = int'(stop_cycle - last_expected);
    check(landing == shift, $sformatf("trial %0d: STOP reaches the core %0d cycles after the last sample", trial,
                                      landing));
    if (last_cycles.size() > TARGET)
      check(last_cycles[TARGET] == last_expected,
            $sformatf("trial %0d: replay %0d's last sample ahead of the bands in cycle %0d", trial, TARGET,
                      last_expected));
    if (!landed.exists(landing))
      landed[landing] = 0;
    landed[landing]++;

    // The dump of every replay whose trigger edge came before the STOP's edge runs; later ones don't
    counted = 0;
    foreach (last_cycles[k])
      if (last_cycles[k] < stop_cycle)
        counted++;
    $display("trial %0d: STOP %0d cycles after the last sample of replay %0d, %0d replays dumped", trial,
             landing, TARGET, counted);

    read_reg(A_STATUS, value);
    check(value[1:0] == 2'd0, $sformatf("trial %0d: idle after STOP", trial));
    read_reg(A_STAT_REPLAYS, value);
    check(value == 32'(counted), $sformatf("trial %0d: STAT_REPLAYS %0d, expected %0d", trial, value, counted));
    read_reg(A_STAT_UPDATES, value);
    check(value == 32'(counted * CORRELATORS),
          $sformatf("trial %0d: STAT_UPDATES %0d, expected %0d", trial, value, counted * CORRELATORS));

    // Windows up to the last dumped one hold their first-sweep words, later ones what they held
    read_reg(A_REF_SAMPLE, ref_sample);
    read_banks();
    wrong_new = 0;
    wrong_old = 0;
    differ = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      if (window < counted || window == TARGET)
        check(model_window(int'(ref_sample), offset, window),
              $sformatf("trial %0d: samples of window %0d taken", trial, window));
      for (int j = 0; j < CORRELATORS; j++) begin
        int h;
        logic [31:0] word;
        h = window * CORRELATORS + j;
        if (h >= HYPOTHESES)
          break;
        word = bank_copy[h % LANES][h / LANES];
        if (window < counted && word != model_words[j])
          wrong_new++;
        if (window >= counted && word != old_words[h % LANES][h / LANES])
          wrong_old++;
        if (window == TARGET && model_words[j] != old_words[h % LANES][h / LANES])
          differ++;
      end
    end
    check(wrong_new == 0, $sformatf("trial %0d: %0d words of dumped windows differ from the model", trial, wrong_new));
    check(wrong_old == 0, $sformatf("trial %0d: %0d words of windows not dumped were written", trial, wrong_old));
    if (differ == CORRELATORS)
      discriminating++;

    // The first word of window TARGET through BANK_DATA
    write_reg(A_BANK_ADDR, 32'(TARGET * CORRELATORS));
    read_reg(A_BANK_DATA, value);
    check(value == bank_copy[(TARGET * CORRELATORS) % LANES][(TARGET * CORRELATORS) / LANES],
          $sformatf("trial %0d: BANK_DATA of hypothesis %0d", trial, TARGET * CORRELATORS));
  endtask

  initial begin
    reset_all();

    // Bus-to-core latency of a STOP in idle
    begin
      longint issued;
      stop_cycle = -1;
      issued = core_cycle + 20;
      hclk_into(issued);
      write_reg(A_COMMAND, 32'd2);
      #1us;
      check(stop_cycle > issued, "STOP reaches the core in idle");
      stop_lead = int'(stop_cycle - issued);
      $display("STOP reaches the core %0d cycles after its write starts", stop_lead);
    end

    // Three cycles either side of the trigger edge
    for (int trial = 0; trial < 7; trial++)
      stopped_search(trial, trial - 3);

    foreach (landed[k])
      $display("STOP %0d cycles after the last sample: %0d trials", k, landed[k]);
    check(landed.exists(-1) && landed.exists(0) && landed.exists(1),
          "STOP reached the cycle before, the cycle of and the cycle after a last sample");
    check(discriminating == 7, $sformatf("window %0d's new words differ from its old ones in %0d trials",
                                          TARGET, discriminating));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mutant_stop_dump_tb failed");
    $finish;
  end

  initial begin
    #3ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "mutant_stop_dump_tb timed out");
  end

endmodule
