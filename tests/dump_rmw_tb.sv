// Unit bench of dump_rmw with its bank: back-to-back dumps, peak and bus reads in the free slots
`timescale 1ns/1ps
module dump_rmw_tb;
  import rngcorr_pkg::*;

  localparam int K = SLICES;
  localparam int DUMPS = 400;

  logic clk = 1'b0;
  always #3.57 clk = !clk;

  logic                  rst_n;
  logic [5:0]            step_next;
  logic [5:0]            step;
  logic [8:0]            base_word;
  logic                  write_mode;
  logic [2*ACC_BITS-1:0] chain_value;
  logic                  peak_read;
  logic [7:0]            peak_word;
  logic                  back_read;
  logic [7:0]            back_word;
  logic                  men;
  logic                  wen;
  logic                  ren;
  logic [7:0]            addr;
  logic [31:0]           din;
  logic [31:0]           dout;
  logic [31:0]           read_data;

  dump_rmw dut (
    .clk(clk),
    .clk_core(clk),
    .rst_n(rst_n),
    .step_next(step_next),
    .base_word(base_word),
    .write_mode(write_mode),
    .chain_value(chain_value),
    .peak_read(peak_read),
    .peak_word(peak_word),
    .back_read(back_read),
    .back_word(back_word),
    .bank_men(men),
    .bank_wen(wen),
    .bank_ren(ren),
    .bank_addr(addr),
    .bank_din(din),
    .bank_dout(dout),
    .read_data(read_data)
  );

  sram_acc_1p u_bank (
    .clk(clk),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
    .dout(dout)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL %s", what);
    end
  endtask

  // Reference bank and the dump chain as seen at its east end
  logic [31:0]           model [256];
  logic [2*ACC_BITS-1:0] values [K];
  int                    chain_index;
  logic                  model_known [256];

  function automatic logic [31:0] magnitude(input logic [2*ACC_BITS-1:0] value);
    logic signed [ACC_BITS-1:0] vi;
    logic signed [ACC_BITS-1:0] vq;
    vi = value[2*ACC_BITS-1:ACC_BITS];
    vq = value[ACC_BITS-1:0];
    return 32'(vi < 0 ? -vi : vi) + 32'(vq < 0 ? -vq : vq);
  endfunction

  assign chain_value = values[chain_index];

  // Reads in flight: issue cycle's expected data
  logic [31:0] expect_pipe [3];
  logic [2:0]  expect_valid;
  logic        owns;

  // The unit registers the step; the dump owns the port in steps 1 to 2K+4
  always @(posedge clk) step <= step_next;
  assign owns = step != 6'd0 && step <= 6'(2 * K + 4);

  always @(posedge clk) begin
    if (rst_n) begin
      check(!(men && wen && ren), "write and read in one access");
      if (expect_valid[2]) begin
        check(read_data == expect_pipe[2], $sformatf("read returned %h, expected %h", read_data, expect_pipe[2]));
      end
    end
  end

  int gap;
  int dump_count;

  task automatic run_dump(input int window_base, input bit first_sweep);
    for (int m = 0; m < K; m++) begin
      values[m] = {17'($urandom_range(0, 131071)), 17'($urandom_range(0, 131071))};
    end
    base_word <= 9'(window_base);
    write_mode <= first_sweep;
    for (int s = 1; s <= DUMP_STEPS; s++) begin
      step_next <= 6'(s);
      @(posedge clk);
      // The unit sees this step a cycle later; the chain moves east after its odd steps 3 to 2K-1
      if (s % 2 == 0 && s >= 4 && s <= 2 * K) chain_index = chain_index + 1;
    end
    chain_index = 0;
    for (int m = 0; m < K; m++) begin
      int w;
      w = window_base + K - 1 - m;
      if (w < 256) begin
        model[w] = first_sweep ? magnitude(values[m]) : model[w] + magnitude(values[m]);
        model_known[w] = 1'b1;
      end
    end
  endtask

  // Random peak and bus reads in the slots the dump leaves
  bit reads_on;

  always @(posedge clk) begin
    expect_valid <= {expect_valid[1:0], !owns && (peak_read || back_read)
                     && model_known[peak_read ? peak_word : back_word]};
    expect_pipe[0] <= model[peak_read ? peak_word : back_word];
    expect_pipe[1] <= expect_pipe[0];
    expect_pipe[2] <= expect_pipe[1];
  end

  initial begin
    rst_n = 1'b0;
    step_next = '0;
    base_word = '0;
    write_mode = 1'b0;
    peak_read = 1'b0;
    back_read = 1'b0;
    peak_word = '0;
    back_word = '0;
    chain_index = 0;
    expect_valid = '0;
    reads_on = 1'b0;
    for (int w = 0; w < 256; w++) begin
      model[w] = '0;
      model_known[w] = 1'b0;
    end
    for (int m = 0; m < K; m++) values[m] = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // First sweep writes every word, later sweeps add
    for (int w = 0; w < 256 / K; w++) begin
      run_dump(w * K, 1'b1);
    end
    dump_count = 0;
    while (dump_count < DUMPS) begin
      int window;
      window = $urandom_range(0, 256 / K - 1);
      // A window that reaches past word 255 drops its upper words
      if (dump_count % 50 == 7) window = 256 / K - 1;
      run_dump(dump_count % 50 == 7 ? 256 - K / 2 : window * K, 1'b0);
      step_next <= 6'd0;
      gap = $urandom_range(0, 3);
      repeat (gap) begin
        // Free slots: a peak read or a bus read, never both
        if ($urandom_range(0, 1) == 1) begin
          logic [7:0] w;
          w = 8'($urandom_range(0, 255));
          if ($urandom_range(0, 1) == 1) begin
            peak_read <= 1'b1;
            peak_word <= w;
          end else begin
            back_read <= 1'b1;
            back_word <= w;
          end
        end
        @(posedge clk);
        peak_read <= 1'b0;
        back_read <= 1'b0;
      end
      dump_count++;
    end
    step_next <= 6'd0;
    repeat (4) @(posedge clk);

    // Every word once more through the bus read path
    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      back_read = 1'b1;
      back_word = 8'(w);
      @(negedge clk);
      back_read = 1'b0;
      repeat (2) @(negedge clk);
      check(read_data == model[w], $sformatf("word %0d holds %h, expected %h", w, read_data, model[w]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dump_rmw_tb failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "dump_rmw_tb timed out");
  end

endmodule
