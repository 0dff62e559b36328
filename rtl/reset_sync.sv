// Reset synchronizer: asserts at once, releases on the second edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the reset straight from its pin. The pin clears stage2, so
  // stage2 is never high while the pin is low, and an AND-OR gives the same
  // result as a multiplexer without a select that can race the data.
  assign rst_n_out = stage2 | (test_mode & rst_n_in);

endmodule
