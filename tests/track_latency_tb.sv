// Unit bench for track_loop: NCO latency and a plain second model of the tracking steps
`timescale 1ns / 1ps

module track_latency_tb;

  localparam int CODE_LENGTH = 262143;
  localparam int LATENCY_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  rngcorr_pkg::cfg_t cfg;
  logic stop = 1'b0;
  logic arm = 1'b0;
  logic [31:0] start_n = '0;
  logic [10:0] start_hyp = '0;
  logic stream_valid = 1'b0;
  logic signed [7:0] stream_i = '0;
  logic signed [7:0] stream_q = '0;
  logic stream_ref = 1'b0;
  logic tracking;
  logic [17:0] x_int;
  logic [23:0] x_frac;
  logic [31:0] prompt_power;
  logic epoch_valid;
  logic [63:0] epoch_record;

  track_loop dut (.*);

  always #3.57 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Code a(i) from the recurrence, written out in full
  bit code [CODE_LENGTH];

  initial begin
    for (int i = 0; i < 18; i++)
      code[i] = 1'b1;
    for (int i = 18; i < CODE_LENGTH; i++)
      code[i] = code[i - 11] ^ code[i - 18];
  end

  function automatic int level(input longint chip_index);
    longint index = chip_index % CODE_LENGTH;
    if (index < 0)
      index += CODE_LENGTH;
    return code[index] ? -1 : 1;
  endfunction

  function automatic longint floor_div(input longint numerator, input longint denominator);
    longint quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient -= 1;
    return quotient;
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // Model state, following the numbered tracking steps
  longint m_x_int;
  longint m_x_frac;
  longint m_ei, m_eq, m_pi, m_pq, m_li, m_lq, m_h;
  longint m_prompt;
  longint m_u_prev;
  longint m_i_prev;
  longint m_x_int_prev;
  bit m_first;
  int m_sym_log2;
  int m_epoch_log2;
  longint m_rate;
  int m_dll_shift;
  int m_sym_shift;
  int count_d_nonzero;
  int count_m_nonzero;
  int count_clip_low;
  int count_clip_high;
  int count_wraps;
  longint expected_epochs [$];

  task automatic model_start(input longint code_offset, input longint n_t, input longint hyp);
    longint k = code_offset + n_t + 2 * hyp;
    m_x_int = (k / 4) % CODE_LENGTH;
    m_x_frac = (k % 4) * (longint'(1) << 22);
    m_ei = 0; m_eq = 0; m_pi = 0; m_pq = 0; m_li = 0; m_lq = 0; m_h = 0;
    m_first = 1'b1;
    m_sym_log2 = (cfg.sym_log2 < 2) ? 2 : int'(cfg.sym_log2);
    m_epoch_log2 = (cfg.epoch_log2 < 4) ? 4 : ((cfg.epoch_log2 > 17) ? 17 : int'(cfg.epoch_log2));
    m_rate = cfg.nco_rate;
    m_dll_shift = cfg.dll_shift;
    m_sym_shift = cfg.sym_shift;
  endtask

  task automatic model_sample(input longint n, input longint sample_i, input longint sample_q);
    int p, e, l;
    longint s, u, d_term, m_term, advance, e_sum, l_sum;
    bit new_symbol, mid_symbol;

    // 1: chips
    p = level(m_x_int);
    e = (m_x_frac >= (longint'(1) << 23)) ? level(m_x_int + 1) : level(m_x_int);
    l = (m_x_frac < (longint'(1) << 23)) ? level(m_x_int - 1) : level(m_x_int);

    // 2: symbol position
    s = longint'(1) << m_sym_log2;
    u = m_x_int % s;
    new_symbol = !m_first && (u < m_u_prev);
    mid_symbol = !m_first && (u >= s / 2) && (m_u_prev < s / 2);

    // 7: epoch, judged on X phase_before the update
    if (!m_first && (m_x_int != m_x_int_prev) && (m_x_int % (longint'(1) << m_epoch_log2) == 0))
      expected_epochs.push_back({2'b10, m_x_int[17:0], m_x_frac[23:12], n[31:0]});

    // 3: close the symbol
    d_term = 0;
    if (new_symbol) begin
      e_sum = magnitude(m_ei) + magnitude(m_eq);
      l_sum = magnitude(m_li) + magnitude(m_lq);
      d_term = floor_div((e_sum - l_sum) * 256, longint'(1) << m_dll_shift);
      m_prompt = magnitude(m_pi) + magnitude(m_pq);
      m_ei = 0; m_eq = 0; m_pi = 0; m_pq = 0; m_li = 0; m_lq = 0; m_h = 0;
    end

    // 4: sums
    m_ei += e * sample_i;
    m_eq += e * sample_q;
    m_pi += p * sample_i;
    m_pq += p * sample_q;
    m_li += l * sample_i;
    m_lq += l * sample_q;
    if (u < s / 2)
      m_h += sample_i;

    // 5: symbol timing
    m_term = 0;
    if (mid_symbol)
      m_term = -((m_h >= 0) ? 1 : -1) * (m_i_prev + sample_i) * (longint'(1) << m_sym_shift);

    // 6: advance
    advance = m_rate + d_term + m_term;
    if (d_term != 0)
      count_d_nonzero++;
    if (m_term != 0)
      count_m_nonzero++;
    if (advance < 0) begin
      advance = 0;
      count_clip_low++;
    end
    if (advance > 24'hFFFFFF) begin
      advance = 24'hFFFFFF;
      count_clip_high++;
    end
    m_x_int_prev = m_x_int;
    m_x_frac += advance;
    if (m_x_frac >= (longint'(1) << 24)) begin
      m_x_frac -= longint'(1) << 24;
      if (m_x_int == CODE_LENGTH - 1) begin
        m_x_int = 0;
        count_wraps++;
      end else begin
        m_x_int += 1;
      end
    end
    m_i_prev = sample_i;
    m_u_prev = u;
    m_first = 1'b0;
  endtask

  // Received signal: code on Q, Manchester II symbols on I, both at a true
  // position that starts off the local one and drifts against NCO_RATE
  longint true_position;
  longint true_rate;
  int noise_seed = 7;
  int i_amplitude = 40;
  int settle = 0;

  function automatic int received_i(input longint position, input int sym_log2);
    longint chip_index = position >>> 24;
    longint s = longint'(1) << sym_log2;
    longint symbol = chip_index / s;
    int data = ((symbol * 64'd2654435761) >> 7) % 2 == 0 ? 1 : -1;
    int half = (chip_index % s) < s / 2 ? data : -data;
    return i_amplitude * half + int'($urandom_range(0, 16)) - 8;
  endfunction

  function automatic int received_q(input longint position);
    return 48 * level(position >>> 24) + int'($urandom_range(0, 16)) - 8;
  endfunction

  // Sample stream with latency measurement
  longint sample_number = 0;
  int max_latency = 0;
  int min_latency = 1000;
  int measured = 0;

  task automatic send_sample(input bit reference, input bit tracked, input int sym_log2);
    int value_i, value_q;
    logic [41:0] phase_before;
    logic [41:0] phase_expected;
    int latency;
    value_i = received_i(true_position, sym_log2);
    value_q = received_q(true_position);
    if (reference)
      sample_number = 0;

    @(posedge clk);
    #1;
    stream_valid = 1'b1;
    stream_ref = reference;
    stream_i = 8'(value_i);
    stream_q = 8'(value_q);
    phase_before = {x_int, x_frac};
    if (tracked)
      model_sample(sample_number, value_i, value_q);
    phase_expected = {m_x_int[17:0], m_x_frac[23:0]};

    // Count cycles from the stream_valid cycle to the first changed phase
    latency = -1;
    for (int cycle = 0; cycle <= LATENCY_LIMIT + 1; cycle++) begin
      @(negedge clk);
      if (latency < 0 && {x_int, x_frac} != phase_before)
        latency = cycle;
      @(posedge clk);
      #1;
      stream_valid = 1'b0;
      stream_ref = 1'b0;
    end
    if (tracked) begin
      check({x_int, x_frac} == phase_expected,
            $sformatf("n=%0d phase %h.%h expected %h.%h", sample_number, x_int, x_frac,
                      phase_expected[41:24], phase_expected[23:0]));
      if (phase_expected != phase_before) begin
        measured++;
        check(latency >= 0 && latency <= LATENCY_LIMIT,
              $sformatf("n=%0d latency %0d cycles", sample_number, latency));
        if (latency > max_latency)
          max_latency = latency;
        if (latency >= 0 && latency < min_latency)
          min_latency = latency;
      end
      check(prompt_power == 32'(m_prompt),
            $sformatf("n=%0d prompt %0d expected %0d", sample_number, prompt_power, m_prompt));
    end else if (settle > 0) begin
      settle--;
    end else begin
      check({x_int, x_frac} == phase_before, $sformatf("n=%0d phase moved while not tracking", sample_number));
    end
    true_position += true_rate;
    sample_number++;
  endtask

  // Epoch records from the port
  longint seen_epochs [$];

  always @(posedge clk)
    if (epoch_valid)
      seen_epochs.push_back(epoch_record);

  task automatic compare_epochs(input string scenario);
    check(seen_epochs.size() == expected_epochs.size(),
          $sformatf("%s: %0d epochs, expected %0d", scenario, seen_epochs.size(), expected_epochs.size()));
    for (int i = 0; i < seen_epochs.size() && i < expected_epochs.size(); i++)
      check(seen_epochs[i] == expected_epochs[i],
            $sformatf("%s: epoch %0d %h expected %h", scenario, i, seen_epochs[i], expected_epochs[i]));
    seen_epochs.delete();
    expected_epochs.delete();
  endtask

  // One track: arm 150 samples ahead, then track
  task automatic run_track(input string scenario, input longint code_offset, input longint hyp,
                           input longint offset_fraction, input longint rate_error, input int samples);
    longint n_t;
    int sym_log2;
    sym_log2 = (cfg.sym_log2 < 2) ? 2 : int'(cfg.sym_log2);
    n_t = sample_number + 150;

    @(posedge clk);
    #1;
    arm = 1'b1;
    start_n = 32'(n_t);
    start_hyp = 11'(hyp);
    @(posedge clk);
    #1;
    arm = 1'b0;
    settle = 4;

    while (sample_number < n_t)
      send_sample(1'b0, 1'b0, sym_log2);
    check(!tracking, {scenario, ": tracking phase_before n_T"});

    model_start(code_offset, n_t, hyp);
    true_position = (m_x_int << 24) + m_x_frac + offset_fraction;
    true_rate = m_rate + rate_error;
    count_d_nonzero = 0;
    count_m_nonzero = 0;
    count_clip_low = 0;
    count_clip_high = 0;
    count_wraps = 0;
    for (int i = 0; i < samples; i++) begin
      send_sample(1'b0, 1'b1, sym_log2);
      if (i == 0)
        check(tracking, {scenario, ": tracking at n_T"});
    end
    $display("%s: %0d samples, %0d D and %0d M corrections, %0d low and %0d high clips, %0d wraps, %0d epochs",
             scenario, samples, count_d_nonzero, count_m_nonzero, count_clip_low, count_clip_high,
             count_wraps, expected_epochs.size());
    check(count_m_nonzero > 0, {scenario, ": no M correction exercised"});
    check(count_d_nonzero > 0, {scenario, ": no D correction exercised"});
    compare_epochs(scenario);
  endtask

  initial begin
    void'($urandom(noise_seed));
    cfg = '{
      continuous: 1'b0,
      auto_track: 1'b0,
      code_offset: 20'd0,
      dwell: 8'd1,
      threshold: 32'hFFFF_FFFF,
      nco_rate: 24'h40_0000,
      dll_shift: 4'd8,
      sym_shift: 4'd4,
      sym_log2: 3'd4,
      epoch_log2: 5'd4
    };
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Reference sample, then a few samples phase_before the arm
    true_position = 0;
    true_rate = 24'h40_0000;
    send_sample(1'b1, 1'b0, 4);
    repeat (20)
      send_sample(1'b0, 1'b0, 4);

    // Late by 0.3 chip, running slow, through the wrap of X_int
    cfg.code_offset = 20'(4 * (CODE_LENGTH - 300) - 2 * 1500 - 171);
    run_track("nominal", cfg.code_offset, 1500, 24'h4C_CCCC, -400, 4000);

    // Stop: the phase stays where it is
    @(posedge clk);
    #1;
    stop = 1'b1;
    @(posedge clk);
    #1;
    stop = 1'b0;
    repeat (5)
      send_sample(1'b0, 1'b0, 4);
    check(!tracking, "tracking after stop");

    // Clamped SYM_LOG2 and EPOCH_LOG2, strong symbol loop clipping at 0
    cfg.sym_log2 = 3'd0;
    cfg.epoch_log2 = 5'd31;
    cfg.dll_shift = 4'd0;
    cfg.sym_shift = 4'd15;
    cfg.nco_rate = 24'h10_0000;
    i_amplitude = 100;
    cfg.code_offset = 20'(4 * 131072 - 4 * 40 - int'(sample_number) - 150 - 2 * 37);
    run_track("clip low", cfg.code_offset, 37, -(24'h60_0000), 2000, 3000);

    // Armed again while tracking, clipping at 2^24 - 1
    cfg.sym_log2 = 3'd1;
    cfg.epoch_log2 = 5'd2;
    cfg.nco_rate = 24'hD0_0000;
    cfg.code_offset = 20'd777;
    run_track("clip high", cfg.code_offset, 1024, 24'h30_0000, 0, 3000);

    // Long symbols and shallow shifts
    cfg = '{
      continuous: 1'b0,
      auto_track: 1'b0,
      code_offset: 20'd1234,
      dwell: 8'd1,
      threshold: 32'hFFFF_FFFF,
      nco_rate: 24'h40_0000,
      dll_shift: 4'd6,
      sym_shift: 4'd3,
      sym_log2: 3'd7,
      epoch_log2: 5'd10
    };
    i_amplitude = 40;
    run_track("long symbols", cfg.code_offset, 2047, 24'h20_0000, 300, 3000);

    $display("latency: %0d to %0d cycles from stream_valid to the new phase, over %0d samples, limit %0d",
             min_latency, max_latency, measured, LATENCY_LIMIT);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "track_latency_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "track_latency_tb: watchdog");
  end

endmodule
