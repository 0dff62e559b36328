// Ranging code generator, x^18 + x^7 + 1 with a(0) to a(17) all ones.
// A start jumps to chip_offset by square-and-multiply on x^c mod p(x)
// (one bit of c a cycle), maps the residue to the register state, and then
// offers 64 chips a cycle as code-bank words: 256 words for the first fill,
// then one more word for every advance, each into the ring slot after the last.
module code_generator
  import rngcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [CODE_BITS-1:0] chip_offset,
  input  logic        advance,
  output logic        write_request,
  output logic [7:0]  write_slot,
  output logic [63:0] write_data,
  input  logic        write_ack,
  output logic        busy
);

  localparam logic [CODE_BITS-1:0] FEEDBACK = 18'h00081;

  // Multiply by x modulo p(x)
  function automatic logic [CODE_BITS-1:0] times_x(input logic [CODE_BITS-1:0] r);
    return {r[CODE_BITS-2:0], 1'b0} ^ (r[CODE_BITS-1] ? FEEDBACK : '0);
  endfunction

  // Square modulo p(x): a constant linear map
  function automatic logic [CODE_BITS-1:0] square(input logic [CODE_BITS-1:0] r);
    logic [CODE_BITS-1:0] power;
    logic [CODE_BITS-1:0] result;
    power = 18'd1;
    result = '0;
    for (int i = 0; i < CODE_BITS; i++) begin
      if (r[i]) begin
        result = result ^ power;
      end
      power = times_x(times_x(power));
    end
    return result;
  endfunction

  // The sequence from a(0), long enough for the residue map
  function automatic logic [2*CODE_BITS-1:0] start_sequence();
    logic [2*CODE_BITS-1:0] seq;
    for (int k = 0; k < 2 * CODE_BITS; k++) begin
      seq[k] = k < CODE_BITS ? 1'b1 : seq[k-11] ^ seq[k-18];
    end
    return seq;
  endfunction

  // Residue of x^c to the state a(c) .. a(c+17)
  function automatic logic [CODE_BITS-1:0] residue_to_state(input logic [CODE_BITS-1:0] r);
    logic [2*CODE_BITS-1:0] seq;
    logic [CODE_BITS-1:0] state;
    seq = start_sequence();
    state = '0;
    for (int i = 0; i < CODE_BITS; i++) begin
      if (r[i]) begin
        state = state ^ seq[i +: CODE_BITS];
      end
    end
    return state;
  endfunction

  // 64 chips from a state, and the state 64 chips on
  function automatic logic [64+CODE_BITS-1:0] run_chips(input logic [CODE_BITS-1:0] state);
    logic [64+CODE_BITS-1:0] bits;
    bits = '0;
    bits[CODE_BITS-1:0] = state;
    for (int k = CODE_BITS; k < 64 + CODE_BITS; k++) begin
      bits[k] = bits[k-11] ^ bits[k-18];
    end
    return bits;
  endfunction

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_JUMP,
    GEN_MAP,
    GEN_RUN
  } gen_state_t;

  gen_state_t             state;
  logic [CODE_BITS-1:0]   residue;
  logic [CODE_BITS-1:0]   chip_index;
  logic [4:0]             bit_index;
  logic [CODE_BITS-1:0]   lfsr;
  logic [8:0]             credit;
  logic [8:0]             filled;
  logic [64+CODE_BITS-1:0] chips;
  logic                   take;
  logic                   give;

  assign chips = run_chips(lfsr);
  assign take = state == GEN_RUN && credit != 9'd0 && (!write_request || write_ack);
  assign busy = state == GEN_JUMP || state == GEN_MAP || (state == GEN_RUN && filled != 9'd256);
  assign give = advance && state != GEN_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GEN_IDLE;
      residue <= '0;
      chip_index <= '0;
      bit_index <= '0;
      lfsr <= '0;
      credit <= '0;
      filled <= '0;
      write_request <= 1'b0;
      write_slot <= '0;
      write_data <= '0;
    end else if (start) begin
      state <= GEN_JUMP;
      residue <= 18'd1;
      chip_index <= chip_offset;
      bit_index <= 5'd17;
      credit <= 9'd256;
      filled <= '0;
      write_request <= 1'b0;
      write_slot <= '0;
    end else begin
      case (state)
        GEN_JUMP: begin
          residue <= chip_index[CODE_BITS-1] ? times_x(square(residue)) : square(residue);
          chip_index <= {chip_index[CODE_BITS-2:0], 1'b0};
          bit_index <= bit_index - 5'd1;
          if (bit_index == 5'd0) begin
            state <= GEN_MAP;
          end
        end
        GEN_MAP: begin
          lfsr <= residue_to_state(residue);
          state <= GEN_RUN;
        end
        default: begin
        end
      endcase

      if (take) begin
        write_request <= 1'b1;
        write_data <= chips[63:0];
        lfsr <= chips[64 +: CODE_BITS];
      end else if (write_ack) begin
        write_request <= 1'b0;
      end
      if (write_request && write_ack) begin
        write_slot <= write_slot + 8'd1;
        if (filled != 9'd256) begin
          filled <= filled + 9'd1;
        end
      end
      credit <= credit - {8'd0, take} + {8'd0, give};
    end
  end

endmodule
