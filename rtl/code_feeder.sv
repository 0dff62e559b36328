// Supplies the tap line's two serial code streams from the code bank.
// A shadow load reads the three ring words from the shadow base on (fixed
// slots, steps 0 to 2), then shifts 2N code samples into the shadow line in
// steps 5 to 2N+4. At a hand-over the active engine takes the shadow engine's
// words at sample 2N and streams one code sample a cycle from then on. The
// generator writes the bank in every cycle that no read needs.
module code_feeder
  import rngcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shadow_load,
  input  logic [15:0] shadow_base,
  input  logic        handover,

  // Generator
  input  logic        gen_request,
  input  logic [7:0]  gen_slot,
  input  logic [63:0] gen_data,
  output logic        gen_ack,

  // Code bank
  output logic        bank_men,
  output logic        bank_wen,
  output logic        bank_ren,
  output logic [7:0]  bank_addr,
  output logic [63:0] bank_din,
  input  logic [63:0] bank_dout,

  // Tap line streams
  output logic active_bit,
  output logic shadow_bit,
  output logic shadow_shift
);

  localparam int SPAN = 2 * CORRELATORS;
  localparam int LAST_STEP = SPAN + 4;

  // Shadow engine
  logic        loading;
  logic [7:0]  step;
  logic [7:0]  slot;
  logic [8:0]  shadow_index;
  logic [8:0]  start_offset;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;
  logic [63:0] read_word;
  logic        read_now;
  logic [7:0]  read_slot;

  assign read_now = shadow_load || (loading && (step == 8'd1 || step == 8'd2));
  assign read_slot = shadow_load ? shadow_base[15:8] : slot + step;
  assign gen_ack = gen_request && !read_now;

  // Bank port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
      bank_addr <= '0;
      bank_din <= '0;
      read_word <= '0;
    end else begin
      read_word <= bank_dout;
      bank_men <= read_now || gen_request;
      bank_ren <= read_now;
      bank_wen <= !read_now && gen_request;
      if (read_now) begin
        bank_addr <= read_slot;
      end else if (gen_request) begin
        bank_addr <= gen_slot;
        bank_din <= gen_data;
      end
    end
  end

  // Shadow words and shift
  logic [127:0] shadow_window;

  assign shadow_window = {word1, word0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      step <= '0;
      slot <= '0;
      start_offset <= '0;
      shadow_index <= '0;
      word0 <= '0;
      word1 <= '0;
      word2 <= '0;
      shadow_bit <= 1'b0;
      shadow_shift <= 1'b0;
    end else begin
      shadow_shift <= 1'b0;
      if (shadow_load) begin
        loading <= 1'b1;
        step <= 8'd1;
        slot <= shadow_base[15:8];
        start_offset <= {1'b0, shadow_base[7:0]};
        shadow_index <= {1'b0, shadow_base[7:0]};
      end else if (loading) begin
        step <= step + 8'd1;
        if (step == 8'd3) begin
          word0 <= read_word;
        end
        if (step == 8'd4) begin
          word1 <= read_word;
        end
        if (step == 8'd5) begin
          word2 <= read_word;
        end
        if (step >= 8'd5) begin
          shadow_bit <= shadow_window[shadow_index[8:2]];
          shadow_shift <= 1'b1;
          shadow_index <= shadow_index + 9'd1;
        end
        if (step == 8'(LAST_STEP)) begin
          loading <= 1'b0;
        end
      end
    end
  end

  // Active engine
  logic [127:0] active_window;
  logic [8:0]   active_index;
  logic [8:0]   handover_index;

  assign handover_index = start_offset + 9'(SPAN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_window <= '0;
      active_index <= '0;
      active_bit <= 1'b0;
    end else begin
      if (handover) begin
        if (handover_index[8]) begin
          active_window <= {word2, word1};
        end else begin
          active_window <= {word1, word0};
        end
        active_index <= {1'b0, handover_index[7:0]};
      end else begin
        active_index <= active_index + 9'd1;
      end
      active_bit <= active_window[active_index[8:2]];
    end
  end

endmodule
