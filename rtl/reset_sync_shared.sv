// Reset of registers in this clock that another domain's reset clears as well.
// rst_own_n is the reset of every register that reads them: it asserts at once,
// as in reset_sync. rst_other_n passes two flops, so it asserts and releases on
// an edge of clk, and every reader sees the clear at one edge. Both release on
// the second edge.
module reset_sync_shared (
  input  logic clk,
  input  logic rst_own_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_other_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // In scan shift rst_other_n clears the stages as well, so stage2 is never high
  // while either pin is low, and the AND-OR below acts as a multiplexer
  assign clear_n = rst_own_n & (rst_other_n | !test_mode);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_other_n;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2 | (test_mode & rst_own_n & rst_other_n);

endmodule
