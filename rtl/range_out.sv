// Result port: four-record FIFO behind the output register, and the epoch strobe
module range_out (
  input  logic clk,
  input  logic rst_n,
  input  logic peak_valid,
  input  logic [63:0] peak_record,
  input  logic epoch_valid,
  input  logic [63:0] epoch_record,
  input  logic res_ready,
  output logic res_valid,
  output logic [63:0] res_data,
  output logic res_epoch,
  output logic record_lost
);

  logic [63:0] entries [4];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] fill;
  logic load;
  logic pop;
  logic push_peak;
  logic push_epoch;
  logic [1:0] epoch_slot;

  // Room is judged on the fill at the start of the cycle, so res_ready only
  // reaches the output register and the read side.
  assign load = !res_valid || res_ready;
  assign pop = load && (fill != 3'd0);
  assign push_peak = peak_valid && (fill != 3'd4);
  assign push_epoch = epoch_valid && ((fill + {2'd0, push_peak}) < 3'd4);
  assign epoch_slot = write_pointer + {1'b0, push_peak};

  // Storage
  always_ff @(posedge clk) begin
    if (push_peak)
      entries[write_pointer] <= peak_record;
    if (push_epoch)
      entries[epoch_slot] <= epoch_record;
  end

  // Pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      read_pointer <= read_pointer + {1'b0, pop};
      write_pointer <= write_pointer + {1'b0, push_peak} + {1'b0, push_epoch};
      fill <= fill + {2'd0, push_peak} + {2'd0, push_epoch} - {2'd0, pop};
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (load) begin
      res_valid <= fill != 3'd0;
      if (fill != 3'd0)
        res_data <= entries[read_pointer];
    end
  end

  // Strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_epoch <= 1'b0;
      record_lost <= 1'b0;
    end else begin
      res_epoch <= epoch_valid;
      record_lost <= (peak_valid && !push_peak) || (epoch_valid && !push_epoch);
    end
  end

  // A simulation from a random state runs before the first reset has acted,
  // so the check waits for one. The unit's clock is gated off during a reset,
  // so the reset itself marks it.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  fill_in_range : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fill <= 3'd4);

endmodule
