// Eight correlators, one per lane, with their part of the tap line, the
// shadow line and the dump chains. Every enabled edge adds or subtracts the
// band sample; a capture copies the finished I and Q sums into the dump chain,
// restarts the sums with the current sample and loads the tap line from the
// shadow line. Each lane's flops run on that lane's gated clock.
module corr_slice
  import rngcorr_pkg::*;
(
  input  logic [LANES-1:0]                    clk_lane,
  input  logic                                rst_n,
  input  logic [BANDS-1:0][15:0]              band_sample,
  input  logic [BANDS-1:0]                    capture,
  input  logic                                tap_next,
  input  logic                                shadow_next,
  input  logic                                load_next,
  input  logic                                shadow_shift,
  input  logic                                chain_shift,
  input  logic [LANES-1:0][2*ACC_BITS-1:0]    chain_in,
  output logic [LANES-1:0][2*ACC_BITS-1:0]    chain_out,
  output logic                                tap_first,
  output logic                                shadow_first
);

  localparam int TAPS = 2 * LANES;

  logic [TAPS-1:0] tap;
  logic [TAPS-1:0] shadow;
  logic [TAPS-1:0] tap_above;
  logic [TAPS-1:0] shadow_above;

  // Tap and shadow lines move from the top (next slice) down to position 0
  assign tap_above = {tap_next, tap[TAPS-1:1]};
  assign shadow_above = {shadow_next, shadow[TAPS-1:1]};
  assign tap_first = tap[0];
  assign shadow_first = shadow[0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]                 tap_pair;
    logic [1:0]                 shadow_pair;
    logic signed [ACC_BITS-1:0] acc_i;
    logic signed [ACC_BITS-1:0] acc_q;
    logic [2*ACC_BITS-1:0]      stage;
    logic                       chip;
    logic [ACC_BITS-1:0]        sample_i;
    logic [ACC_BITS-1:0]        sample_q;
    logic [ACC_BITS-1:0]        base_i;
    logic [ACC_BITS-1:0]        base_q;
    logic [1:0]                 load_pair;
    logic                       restart;

    assign tap[2*l +: 2] = tap_pair;
    assign shadow[2*l +: 2] = shadow_pair;
    assign chain_out[l] = stage;

    assign restart = capture[l/2];

    // Chip for this sample: the shadow line holds it at a capture
    assign chip = restart ? shadow_pair[0] : tap_pair[0];
    assign load_pair = {(l == LANES - 1) ? load_next : shadow_above[2*l+1], shadow_pair[1]};

    // Chip value 1 is the level -1: invert and add one
    assign sample_i = {{(ACC_BITS-8){band_sample[l/2][15]}}, band_sample[l/2][15:8]} ^ {ACC_BITS{chip}};
    assign sample_q = {{(ACC_BITS-8){band_sample[l/2][7]}}, band_sample[l/2][7:0]} ^ {ACC_BITS{chip}};
    assign base_i = restart ? '0 : acc_i;
    assign base_q = restart ? '0 : acc_q;

    always_ff @(posedge clk_lane[l] or negedge rst_n) begin
      if (!rst_n) begin
        tap_pair <= '0;
        shadow_pair <= '0;
        acc_i <= '0;
        acc_q <= '0;
        stage <= '0;
      end else begin
        tap_pair <= restart ? load_pair : tap_above[2*l +: 2];
        if (shadow_shift) begin
          shadow_pair <= shadow_above[2*l +: 2];
        end
        acc_i <= base_i + sample_i + {{(ACC_BITS-1){1'b0}}, chip};
        acc_q <= base_q + sample_q + {{(ACC_BITS-1){1'b0}}, chip};
        if (restart) begin
          stage <= {acc_i, acc_q};
        end else if (chain_shift) begin
          stage <= chain_in[l];
        end
      end
    end
  end

endmodule
