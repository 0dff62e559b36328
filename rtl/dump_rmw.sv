// Read-modify-write of one lane's accumulator bank. A dump runs through steps
// 1 to 2K+5 after the capture edge: value m of the dump chain (slice K-1-m)
// is read at step 2m+2, its |I| and |Q| are registered at step 2m+2, their
// sum at step 2m+3, the old word again at the channel mouth at step 2m+4 and
// the new total at step 2m+5, and it is written back at step 2m+7, so the
// single port sees a read slot and a write slot for every value. The port
// serves the dump first, then the peak search, then the bus readback. Step,
// window base and write mode arrive one cycle early and are registered here,
// beside the bank, on clk_core through the lane's own gate, which opens
// before the dump gate and closes after it.
module dump_rmw
  import rngcorr_pkg::*;
(
  input  logic                     clk,
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic [5:0]               step_next,
  input  logic [8:0]               base_word,
  input  logic                     write_mode,
  input  logic [2*ACC_BITS-1:0]    chain_value,
  input  logic                     peak_read,
  input  logic [7:0]               peak_word,
  input  logic                     back_read,
  input  logic [7:0]               back_word,

  // Accumulator bank
  output logic                     bank_men,
  output logic                     bank_wen,
  output logic                     bank_ren,
  output logic [7:0]               bank_addr,
  output logic [31:0]              bank_din,
  input  logic [31:0]              bank_dout,

  output logic [31:0]              read_data
);

  localparam int LAST_READ = 2 * SLICES - 1;
  localparam int LAST_MAG = 2 * SLICES + 1;
  localparam int LAST_SUM = 2 * SLICES + 3;
  localparam int LAST_OWN = 2 * SLICES + 4;

  // Local control copies
  logic [5:0] step;
  logic [8:0] base;
  logic       first_sweep;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      base <= '0;
      first_sweep <= 1'b0;
    end else begin
      step <= step_next;
      base <= base_word;
      first_sweep <= write_mode;
    end
  end

  // Step decode
  logic       owns;
  logic       read_step;
  logic       abs_step;
  logic       mag_step;
  logic       sum_step;
  logic       write_step;
  logic [4:0] read_value;
  logic [4:0] write_value;
  logic [8:0] read_target;
  logic [8:0] write_target;

  assign owns = step != 6'd0 && step <= 6'(LAST_OWN);
  assign read_step = step[0] && step <= 6'(LAST_READ);
  assign abs_step = !step[0] && step >= 6'd2 && step <= 6'(LAST_MAG - 1);
  assign mag_step = step[0] && step >= 6'd3 && step <= 6'(LAST_MAG);
  assign sum_step = step[0] && step >= 6'd5 && step <= 6'(LAST_SUM);
  assign write_step = !step[0] && step >= 6'd6 && step <= 6'(LAST_OWN);
  assign read_value = step[5:1];
  assign write_value = 5'(step[5:1] - 5'd3);
  assign read_target = base + 9'(SLICES - 1) - {4'd0, read_value};
  assign write_target = base + 9'(SLICES - 1) - {4'd0, write_value};

  // |I| and |Q| of the value at the chain's end, which holds each value for two steps
  logic signed [ACC_BITS-1:0] value_i;
  logic signed [ACC_BITS-1:0] value_q;
  logic [ACC_BITS-1:0]        abs_i;
  logic [ACC_BITS-1:0]        abs_q;

  assign value_i = chain_value[2*ACC_BITS-1:ACC_BITS];
  assign value_q = chain_value[ACC_BITS-1:0];
  assign abs_i = value_i[ACC_BITS-1] ? ACC_BITS'(-value_i) : ACC_BITS'(value_i);
  assign abs_q = value_q[ACC_BITS-1] ? ACC_BITS'(-value_q) : ACC_BITS'(value_q);

  logic [ACC_BITS-1:0] abs_i_held;
  logic [ACC_BITS-1:0] abs_q_held;
  logic [ACC_BITS:0]   mag;
  logic [31:0]       old_value;
  logic [31:0]       sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
      bank_addr <= '0;
      bank_din <= '0;
      read_data <= '0;
      old_value <= '0;
      abs_i_held <= '0;
      abs_q_held <= '0;
      mag <= '0;
      sum <= '0;
    end else begin
      read_data <= bank_dout;

      // The old word takes a cycle of its own from the bank channel to the
      // strip, in the step that the total used to wait before its write.
      old_value <= first_sweep ? 32'd0 : read_data;
      if (abs_step) begin
        abs_i_held <= abs_i;
        abs_q_held <= abs_q;
      end
      if (mag_step) begin
        mag <= {1'b0, abs_i_held} + {1'b0, abs_q_held};
      end
      if (sum_step) begin
        sum <= old_value + {{(31-ACC_BITS){1'b0}}, mag};
      end

      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
      if (owns) begin
        // The first sweep of a dwell writes and needs no read
        if (read_step && !first_sweep && !read_target[8]) begin
          bank_men <= 1'b1;
          bank_ren <= 1'b1;
          bank_addr <= read_target[7:0];
        end
        if (write_step && !write_target[8]) begin
          bank_men <= 1'b1;
          bank_wen <= 1'b1;
          bank_addr <= write_target[7:0];
          bank_din <= sum;
        end
      end else if (peak_read) begin
        bank_men <= 1'b1;
        bank_ren <= 1'b1;
        bank_addr <= peak_word;
      end else if (back_read) begin
        bank_men <= 1'b1;
        bank_ren <= 1'b1;
        bank_addr <= back_word;
      end
    end
  end

endmodule
