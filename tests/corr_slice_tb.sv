// Unit bench of corr_slice: replays against sums computed directly from the code and samples
`timescale 1ns/1ps
module corr_slice_tb;
  import rngcorr_pkg::*;

  localparam int TAPS = 2 * LANES;
  localparam int REPLAYS = 40;

  logic clk = 1'b0;
  always #3.57 clk = !clk;

  logic                                rst_n;
  logic [BANDS-1:0][15:0]              band_sample;
  logic                                capture;
  logic                                tap_next;
  logic                                shadow_next;
  logic                                load_next;
  logic                                shadow_shift;
  logic                                chain_shift;
  logic [LANES-1:0][2*ACC_BITS-1:0]    chain_in;
  logic [LANES-1:0][2*ACC_BITS-1:0]    chain_out;
  logic                                tap_first;
  logic                                shadow_first;

  corr_slice dut (
    .clk_lane({LANES{clk}}),
    .rst_n(rst_n),
    .band_sample(band_sample),
    .capture({BANDS{capture}}),
    .tap_next(tap_next),
    .shadow_next(shadow_next),
    .load_next(load_next),
    .shadow_shift(shadow_shift),
    .chain_shift(chain_shift),
    .chain_in(chain_in),
    .chain_out(chain_out),
    .tap_first(tap_first),
    .shadow_first(shadow_first)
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

  // One replay: code c(k) for k = 0 .. length + TAPS, samples I(t), Q(t)
  bit                code [512];
  logic signed [7:0] sample_i [256];
  logic signed [7:0] sample_q [256];
  int                expect_i [LANES];
  int                expect_q [LANES];
  logic [LANES-1:0][2*ACC_BITS-1:0] held;

  // The shadow line takes c(0) .. c(15) one a cycle, first in ends at position 0
  task automatic load_shadow();
    for (int k = 0; k < TAPS; k++) begin
      @(negedge clk);
      shadow_shift = 1'b1;
      shadow_next = code[k];
    end
    @(negedge clk);
    shadow_shift = 1'b0;
  endtask

  // Samples 0 .. length-1; the capture of sample 0 loads the taps from the shadow line
  task automatic replay(input int length, input bit extreme);
    for (int t = 0; t < length; t++) begin
      sample_i[t] = extreme ? -8'sd128 : 8'($urandom);
      sample_q[t] = extreme ? 8'sd127 : 8'($urandom);
    end
    for (int l = 0; l < LANES; l++) begin
      expect_i[l] = 0;
      expect_q[l] = 0;
      for (int t = 0; t < length; t++) begin
        expect_i[l] += code[2 * l + t] ? -int'(sample_i[t]) : int'(sample_i[t]);
        expect_q[l] += code[2 * l + t] ? -int'(sample_q[t]) : int'(sample_q[t]);
      end
    end
    for (int t = 0; t < length; t++) begin
      @(negedge clk);
      capture = t == 0;
      load_next = code[TAPS];
      tap_next = code[TAPS + t];
      band_sample = {BANDS{sample_i[t], sample_q[t]}};
    end
  endtask

  task automatic check_sums();
    for (int l = 0; l < LANES; l++) begin
      logic signed [ACC_BITS-1:0] got_i;
      logic signed [ACC_BITS-1:0] got_q;
      got_i = chain_out[l][2*ACC_BITS-1:ACC_BITS];
      got_q = chain_out[l][ACC_BITS-1:0];
      check(int'(got_i) == expect_i[l] && int'(got_q) == expect_q[l],
            $sformatf("lane %0d sums %0d %0d, expected %0d %0d", l, got_i, got_q, expect_i[l], expect_q[l]));
    end
  endtask

  initial begin
    rst_n = 1'b0;
    band_sample = '0;
    capture = 1'b0;
    tap_next = 1'b0;
    shadow_next = 1'b0;
    load_next = 1'b0;
    shadow_shift = 1'b0;
    chain_shift = 1'b0;
    chain_in = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int r = 0; r < REPLAYS; r++) begin
      int length;
      bit extreme;
      extreme = r == 3;
      length = (r < 5) ? 256 : $urandom_range(1, 256);
      for (int k = 0; k < 512; k++) code[k] = (r == 4) ? 1'b1 : 1'($urandom);
      load_shadow();
      replay(length, extreme);
      // A capture with no new replay moves the sums into the dump chain
      @(negedge clk);
      capture = 1'b1;
      @(negedge clk);
      capture = 1'b0;
      check_sums();
    end

    // The dump chain passes its input east on a shift and holds otherwise
    for (int l = 0; l < LANES; l++) chain_in[l] = {17'($urandom), 17'($urandom)};
    @(negedge clk);
    chain_shift = 1'b1;
    @(negedge clk);
    chain_shift = 1'b0;
    for (int l = 0; l < LANES; l++) check(chain_out[l] == chain_in[l], $sformatf("chain lane %0d", l));
    held = chain_out;
    chain_in = '0;
    repeat (3) @(negedge clk);
    for (int l = 0; l < LANES; l++) check(chain_out[l] == held[l], $sformatf("chain hold lane %0d", l));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "corr_slice_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "corr_slice_tb timed out");
  end

endmodule
