// Tracking loop: early-prompt-late delay lock and Manchester II symbol timing
// on one chip NCO.
//
// An arm loads the start phase k(n_T, h) / 4 and jumps the code replica to it
// (x^X mod p(x) by square-and-multiply, then a constant map to the register
// state). From sample n_T on, every sample walks a short pipeline: chips and
// events, sums and symbol closing, energies, delay-lock term, clipped advance,
// NCO write. The NCO register takes its new value 7 cycles after the sample's
// stream_valid cycle, and samples come at least 10 cycles apart, so each stage
// sees the previous sample's results.
//
// Registers that load only on an arm step, a sample or a symbol close sit
// behind clock gates of their own, opened by the group's load enable, so in
// tracking most of the loop sees one clk_core edge per sample.
module track_loop (
  input  logic clk,
  // The assertions sample the reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,
  // Search fields of the configuration are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  rngcorr_pkg::cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic stop,
  input  logic arm,
  input  logic [31:0] start_n,
  input  logic [10:0] start_hyp,
  input  logic stream_valid,
  input  logic signed [7:0] stream_i,
  input  logic signed [7:0] stream_q,
  input  logic stream_ref,
  output logic tracking,
  output logic [17:0] x_int,
  output logic [23:0] x_frac,
  output logic [31:0] prompt_power,
  output logic epoch_valid,
  output logic [63:0] epoch_record
);

  localparam int SUM_WIDTH = 28;
  localparam int ENERGY_WIDTH = SUM_WIDTH + 1;
  localparam int DLL_WIDTH = ENERGY_WIDTH + 1 + 8;
  localparam int SYM_WIDTH = 26;
  localparam int ADVANCE_WIDTH = DLL_WIDTH + 1;
  localparam int NCO_LATENCY_LIMIT = 10;
  localparam logic [17:0] FEEDBACK = 18'h00081;

  // Code arithmetic constants

  function automatic logic [17:0] times_x(input logic [17:0] r);
    return r[17] ? ((r << 1) ^ FEEDBACK) : (r << 1);
  endfunction

  // Column j is x^(2j) mod p(x), so squaring a residue is one matrix product.
  function automatic logic [17:0][17:0] square_columns();
    logic [17:0][17:0] columns;
    logic [17:0] power;
    power = 18'd1;
    for (int i = 0; i < 36; i++) begin
      if (i % 2 == 0)
        columns[i / 2] = power;
      power = times_x(power);
    end
    return columns;
  endfunction

  // Column j is the register state at chip j, chips a(j) to a(j + 17).
  function automatic logic [17:0][17:0] state_columns();
    logic [17:0][17:0] columns;
    logic [34:0] chips;
    chips = '0;
    for (int i = 0; i < 18; i++)
      chips[i] = 1'b1;
    for (int i = 18; i < 35; i++)
      chips[i] = chips[i - 11] ^ chips[i - 18];
    for (int j = 0; j < 18; j++)
      columns[j] = chips[j +: 18];
    return columns;
  endfunction

  localparam logic [17:0][17:0] SQUARE = square_columns();
  localparam logic [17:0][17:0] STATE = state_columns();

  function automatic logic [17:0] square(input logic [17:0] r);
    logic [17:0] result;
    result = '0;
    for (int j = 0; j < 18; j++)
      if (r[j])
        result = result ^ SQUARE[j];
    return result;
  endfunction

  function automatic logic [17:0] residue_to_state(input logic [17:0] r);
    logic [17:0] result;
    result = '0;
    for (int j = 0; j < 18; j++)
      if (r[j])
        result = result ^ STATE[j];
    return result;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] magnitude(input logic signed [SUM_WIDTH-1:0] value);
    return value[SUM_WIDTH-1] ? -value : value;
  endfunction

  function automatic logic signed [SUM_WIDTH-1:0] signed_chip(input logic chip, input logic signed [7:0] value);
    logic signed [SUM_WIDTH-1:0] wide;
    wide = SUM_WIDTH'(value);
    return chip ? -wide : wide;
  endfunction

  // Configuration clamps
  logic [2:0] sym_log2;
  logic [4:0] epoch_log2;
  logic [17:0] epoch_mask;
  logic [6:0] symbol_mask;

  assign sym_log2 = (cfg.sym_log2 < 3'd2) ? 3'd2 : cfg.sym_log2;
  assign epoch_log2 = (cfg.epoch_log2 < 5'd4) ? 5'd4 : ((cfg.epoch_log2 > 5'd17) ? 5'd17 : cfg.epoch_log2);
  assign epoch_mask = ~(18'h3FFFF << epoch_log2);
  assign symbol_mask = ~(7'h7F << sym_log2);

  // Arm and jump-ahead
  typedef enum logic [2:0] {
    ARM_IDLE,
    ARM_SUM,
    ARM_FOLD,
    ARM_REDUCE,
    ARM_JUMP,
    ARM_MAP,
    ARM_READY
  } arm_state_t;

  arm_state_t arm_state;
  logic [31:0] start_sample;
  logic [10:0] start_hypothesis;
  logic [33:0] start_position;
  logic [18:0] start_folded;
  logic [23:0] start_frac;
  logic [17:0] start_int;
  logic [17:0] jump_exponent;
  logic [17:0] jump_residue;
  logic [4:0] jump_bit;
  logic [18:0] folded_sum;
  logic [17:0] reduced;
  logic [17:0] squared;

  // Sample pipeline
  logic [31:0] sample_count;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;
  logic stage5;
  logic stage6;
  logic begins;
  logic active;

  // Replica and NCO
  logic [17:0] replica;
  logic moved;
  logic [6:0] previous_u;

  // Stage 2 inputs
  logic first_sample;
  logic new_symbol;
  logic mid_symbol;
  logic first_half;
  logic chip_early;
  logic chip_prompt;
  logic chip_late;
  logic signed [7:0] stage_i;
  logic signed [7:0] stage_q;
  logic signed [7:0] previous_i;

  // Sums
  logic signed [SUM_WIDTH-1:0] early_i;
  logic signed [SUM_WIDTH-1:0] early_q;
  logic signed [SUM_WIDTH-1:0] prompt_i;
  logic signed [SUM_WIDTH-1:0] prompt_q;
  logic signed [SUM_WIDTH-1:0] late_i;
  logic signed [SUM_WIDTH-1:0] late_q;
  logic signed [SUM_WIDTH-1:0] half_sum;
  logic signed [SUM_WIDTH-1:0] half_sum_added;
  logic restart;
  logic [SUM_WIDTH-1:0] early_magnitude_i;
  logic [SUM_WIDTH-1:0] early_magnitude_q;
  logic [SUM_WIDTH-1:0] prompt_magnitude_i;
  logic [SUM_WIDTH-1:0] prompt_magnitude_q;
  logic [SUM_WIDTH-1:0] late_magnitude_i;
  logic [SUM_WIDTH-1:0] late_magnitude_q;
  logic [ENERGY_WIDTH-1:0] early_energy;
  logic [ENERGY_WIDTH-1:0] late_energy;
  logic closed;

  // Loop terms
  logic signed [SYM_WIDTH-1:0] sym_term;
  logic signed [SYM_WIDTH-1:0] mid_sum;
  logic signed [DLL_WIDTH-1:0] dll_term;
  logic signed [DLL_WIDTH-1:0] energy_difference;
  logic signed [DLL_WIDTH-1:0] dll_scaled;
  logic signed [ADVANCE_WIDTH-1:0] advance_raw;
  logic [23:0] advance;
  logic [24:0] frac_sum;
  logic nco_write;

  // Next values of the gated registers
  arm_state_t arm_state_next;
  logic [31:0] start_sample_next;
  logic [10:0] start_hypothesis_next;
  logic [33:0] start_position_next;
  logic [18:0] start_folded_next;
  logic [23:0] start_frac_next;
  logic [17:0] start_int_next;
  logic [17:0] jump_exponent_next;
  logic [17:0] jump_residue_next;
  logic [4:0] jump_bit_next;
  logic [31:0] sample_count_next;
  logic signed [7:0] sample_i_next;
  logic signed [7:0] sample_q_next;
  logic first_sample_next;
  logic new_symbol_next;
  logic mid_symbol_next;
  logic first_half_next;
  logic chip_early_next;
  logic chip_prompt_next;
  logic chip_late_next;
  logic signed [7:0] stage_i_next;
  logic signed [7:0] stage_q_next;
  logic [6:0] previous_u_next;
  logic [63:0] epoch_record_next;
  logic signed [SUM_WIDTH-1:0] early_i_next;
  logic signed [SUM_WIDTH-1:0] early_q_next;
  logic signed [SUM_WIDTH-1:0] prompt_i_next;
  logic signed [SUM_WIDTH-1:0] prompt_q_next;
  logic signed [SUM_WIDTH-1:0] late_i_next;
  logic signed [SUM_WIDTH-1:0] late_q_next;
  logic signed [SUM_WIDTH-1:0] half_sum_next;
  logic closed_next;
  logic signed [SYM_WIDTH-1:0] sym_term_next;
  logic signed [7:0] previous_i_next;
  logic [SUM_WIDTH-1:0] early_magnitude_i_next;
  logic [SUM_WIDTH-1:0] early_magnitude_q_next;
  logic [SUM_WIDTH-1:0] prompt_magnitude_i_next;
  logic [SUM_WIDTH-1:0] prompt_magnitude_q_next;
  logic [SUM_WIDTH-1:0] late_magnitude_i_next;
  logic [SUM_WIDTH-1:0] late_magnitude_q_next;
  logic [ENERGY_WIDTH-1:0] early_energy_next;
  logic [ENERGY_WIDTH-1:0] late_energy_next;
  logic [31:0] prompt_power_next;
  logic signed [DLL_WIDTH-1:0] dll_term_next;
  logic signed [ADVANCE_WIDTH-1:0] advance_raw_next;
  logic [17:0] x_int_next;
  logic [23:0] x_frac_next;
  logic [17:0] replica_next;
  logic moved_next;

  // Group clocks and their load enables
  logic arm_load;
  logic symbol_load;
  logic advance_load;
  logic replica_load;
  logic nco_load;
  logic in_reset;
  logic clk_arm;
  logic clk_capture;
  logic clk_chips;
  logic clk_sums;
  logic clk_symbol;
  logic clk_advance;
  logic clk_nco;

  assign arm_load = !stop && (arm || arm_state == ARM_SUM || arm_state == ARM_FOLD
                              || arm_state == ARM_REDUCE || arm_state == ARM_JUMP);
  assign symbol_load = (stage2 && new_symbol) || (stage3 && closed);
  assign advance_load = stage4 || stage5;
  assign replica_load = arm_state == ARM_MAP && !stop && !arm;
  assign nco_load = replica_load || nco_write;

  // The gates also pass edges during reset. A simulation that starts with the
  // reset already low sees no reset edge, and the flops behind a closed gate
  // would keep their start values until their first load.
  assign in_reset = !rst_n;

  clock_gate u_gate_arm (.clk(clk), .enable(arm_load || in_reset), .scan_en(scan_en), .gclk(clk_arm));
  clock_gate u_gate_capture (.clk(clk), .enable(stream_valid || in_reset), .scan_en(scan_en), .gclk(clk_capture));
  clock_gate u_gate_chips (.clk(clk), .enable(active || in_reset), .scan_en(scan_en), .gclk(clk_chips));
  clock_gate u_gate_sums (.clk(clk), .enable(stage2 || in_reset), .scan_en(scan_en), .gclk(clk_sums));
  clock_gate u_gate_symbol (.clk(clk), .enable(symbol_load || in_reset), .scan_en(scan_en), .gclk(clk_symbol));
  clock_gate u_gate_advance (.clk(clk), .enable(advance_load || in_reset), .scan_en(scan_en), .gclk(clk_advance));
  clock_gate u_gate_nco (.clk(clk), .enable(nco_load || in_reset), .scan_en(scan_en), .gclk(clk_nco));

  // Arm sequence
  assign folded_sum = {1'b0, start_position[19:2]} + {5'd0, start_position[33:20]};
  assign reduced = start_folded[17:0] + {17'd0, start_folded[18]};
  assign squared = square(jump_residue);

  always_comb begin
    arm_state_next = arm_state;
    start_sample_next = start_sample;
    start_hypothesis_next = start_hypothesis;
    start_position_next = start_position;
    start_folded_next = start_folded;
    start_frac_next = start_frac;
    start_int_next = start_int;
    jump_exponent_next = jump_exponent;
    jump_residue_next = jump_residue;
    jump_bit_next = jump_bit;
    if (stop) begin
      arm_state_next = ARM_IDLE;
    end else if (arm) begin
      arm_state_next = ARM_SUM;
      start_sample_next = start_n;
      start_hypothesis_next = start_hyp;
    end else begin
      case (arm_state)
        ARM_SUM: begin
          start_position_next = {14'd0, cfg.code_offset} + {2'd0, start_sample} + {22'd0, start_hypothesis, 1'b0};
          arm_state_next = ARM_FOLD;
        end
        ARM_FOLD: begin
          start_folded_next = folded_sum;
          start_frac_next = {start_position[1:0], 22'd0};
          arm_state_next = ARM_REDUCE;
        end
        ARM_REDUCE: begin
          // The replica holds chips X_int - 1 onward, so the jump goes one chip short.
          if (reduced == 18'h3FFFF || reduced == 18'd0) begin
            start_int_next = '0;
            jump_exponent_next = 18'h3FFFE;
          end else begin
            start_int_next = reduced;
            jump_exponent_next = reduced - 18'd1;
          end
          jump_residue_next = 18'd1;
          jump_bit_next = 5'd17;
          arm_state_next = ARM_JUMP;
        end
        ARM_JUMP: begin
          jump_residue_next = jump_exponent[17] ? times_x(squared) : squared;
          jump_exponent_next = jump_exponent << 1;
          jump_bit_next = jump_bit - 5'd1;
          if (jump_bit == 5'd0)
            arm_state_next = ARM_MAP;
        end
        ARM_MAP: begin
          arm_state_next = ARM_READY;
        end
        ARM_READY: begin
          if (begins)
            arm_state_next = ARM_IDLE;
        end
        default: begin
          arm_state_next = ARM_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arm_state <= ARM_IDLE;
    else
      arm_state <= arm_state_next;
  end

  always_ff @(posedge clk_arm or negedge rst_n) begin
    if (!rst_n) begin
      start_sample <= '0;
      start_hypothesis <= '0;
      start_position <= '0;
      start_folded <= '0;
      start_frac <= '0;
      start_int <= '0;
      jump_exponent <= '0;
      jump_residue <= '0;
      jump_bit <= '0;
    end else begin
      start_sample <= start_sample_next;
      start_hypothesis <= start_hypothesis_next;
      start_position <= start_position_next;
      start_folded <= start_folded_next;
      start_frac <= start_frac_next;
      start_int <= start_int_next;
      jump_exponent <= jump_exponent_next;
      jump_residue <= jump_residue_next;
      jump_bit <= jump_bit_next;
    end
  end

  // Sample count and capture
  always_comb begin
    sample_count_next = sample_count;
    sample_i_next = sample_i;
    sample_q_next = sample_q;
    if (stream_valid) begin
      sample_count_next = stream_ref ? 32'd0 : sample_count + 32'd1;
      sample_i_next = stream_i;
      sample_q_next = stream_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage1 <= 1'b0;
    else
      stage1 <= stream_valid;
  end

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_count <= sample_count_next;
      sample_i <= sample_i_next;
      sample_q <= sample_q_next;
    end
  end

  // Stage 1: chips and events
  logic [6:0] symbol_u;
  logic [6:0] half_symbol;
  logic epoch_now;

  assign begins = stage1 && (arm_state == ARM_READY) && (sample_count == start_sample);
  assign active = stage1 && (tracking || begins) && !stop && !arm;
  assign symbol_u = x_int[6:0] & symbol_mask;
  assign half_symbol = 7'd1 << (sym_log2 - 3'd1);
  assign epoch_now = moved && ((x_int & epoch_mask) == 18'd0);

  always_comb begin
    first_sample_next = first_sample;
    new_symbol_next = new_symbol;
    mid_symbol_next = mid_symbol;
    first_half_next = first_half;
    chip_prompt_next = chip_prompt;
    chip_early_next = chip_early;
    chip_late_next = chip_late;
    stage_i_next = stage_i;
    stage_q_next = stage_q;
    previous_u_next = previous_u;
    epoch_record_next = epoch_record;
    if (active) begin
      first_sample_next = begins;
      new_symbol_next = !begins && (symbol_u < previous_u);
      mid_symbol_next = !begins && (symbol_u >= half_symbol) && (previous_u < half_symbol);
      first_half_next = symbol_u < half_symbol;
      chip_prompt_next = replica[1];
      chip_early_next = x_frac[23] ? replica[2] : replica[1];
      chip_late_next = x_frac[23] ? replica[1] : replica[0];
      stage_i_next = sample_i;
      stage_q_next = sample_q;
      previous_u_next = symbol_u;
      epoch_record_next = {rngcorr_pkg::REC_EPOCH, x_int, x_frac[23:12], sample_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      stage2 <= 1'b0;
      epoch_valid <= 1'b0;
    end else begin
      stage2 <= active;
      epoch_valid <= 1'b0;
      if (stop || arm)
        tracking <= 1'b0;
      else if (begins)
        tracking <= 1'b1;
      if (active)
        epoch_valid <= !begins && epoch_now;
    end
  end

  always_ff @(posedge clk_chips or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= 1'b0;
      new_symbol <= 1'b0;
      mid_symbol <= 1'b0;
      first_half <= 1'b0;
      chip_early <= 1'b0;
      chip_prompt <= 1'b0;
      chip_late <= 1'b0;
      stage_i <= '0;
      stage_q <= '0;
      previous_u <= '0;
      epoch_record <= '0;
    end else begin
      first_sample <= first_sample_next;
      new_symbol <= new_symbol_next;
      mid_symbol <= mid_symbol_next;
      first_half <= first_half_next;
      chip_early <= chip_early_next;
      chip_prompt <= chip_prompt_next;
      chip_late <= chip_late_next;
      stage_i <= stage_i_next;
      stage_q <= stage_q_next;
      previous_u <= previous_u_next;
      epoch_record <= epoch_record_next;
    end
  end

  // Stage 2: close the previous symbol, add the sample
  assign restart = new_symbol || first_sample;
  assign half_sum_added = (restart ? '0 : half_sum) + (first_half ? SUM_WIDTH'(stage_i) : '0);
  assign mid_sum = SYM_WIDTH'(previous_i) + SYM_WIDTH'(stage_i);

  always_comb begin
    early_i_next = early_i;
    early_q_next = early_q;
    prompt_i_next = prompt_i;
    prompt_q_next = prompt_q;
    late_i_next = late_i;
    late_q_next = late_q;
    half_sum_next = half_sum;
    closed_next = closed;
    sym_term_next = sym_term;
    previous_i_next = previous_i;
    if (stage2) begin
      closed_next = new_symbol;
      early_i_next = (restart ? '0 : early_i) + signed_chip(chip_early, stage_i);
      early_q_next = (restart ? '0 : early_q) + signed_chip(chip_early, stage_q);
      prompt_i_next = (restart ? '0 : prompt_i) + signed_chip(chip_prompt, stage_i);
      prompt_q_next = (restart ? '0 : prompt_q) + signed_chip(chip_prompt, stage_q);
      late_i_next = (restart ? '0 : late_i) + signed_chip(chip_late, stage_i);
      late_q_next = (restart ? '0 : late_q) + signed_chip(chip_late, stage_q);
      half_sum_next = half_sum_added;
      if (!mid_symbol)
        sym_term_next = '0;
      else if (half_sum_added[SUM_WIDTH-1])
        sym_term_next = mid_sum <<< cfg.sym_shift;
      else
        sym_term_next = -(mid_sum <<< cfg.sym_shift);
      previous_i_next = stage_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage3 <= 1'b0;
    else
      stage3 <= stage2 && !stop && !arm;
  end

  always_ff @(posedge clk_sums or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= '0;
      early_q <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i <= '0;
      late_q <= '0;
      half_sum <= '0;
      closed <= 1'b0;
      sym_term <= '0;
      previous_i <= '0;
    end else begin
      early_i <= early_i_next;
      early_q <= early_q_next;
      prompt_i <= prompt_i_next;
      prompt_q <= prompt_q_next;
      late_i <= late_i_next;
      late_q <= late_q_next;
      half_sum <= half_sum_next;
      closed <= closed_next;
      sym_term <= sym_term_next;
      previous_i <= previous_i_next;
    end
  end

  // Stage 3: energies of the closed symbol
  // The magnitudes and their sums take a stage each, because a 28-bit
  // magnitude and a sum do not fit one 6.25 ns cycle. closed holds until the
  // next sample's stage 2.
  always_comb begin
    early_magnitude_i_next = early_magnitude_i;
    early_magnitude_q_next = early_magnitude_q;
    prompt_magnitude_i_next = prompt_magnitude_i;
    prompt_magnitude_q_next = prompt_magnitude_q;
    late_magnitude_i_next = late_magnitude_i;
    late_magnitude_q_next = late_magnitude_q;
    early_energy_next = early_energy;
    late_energy_next = late_energy;
    prompt_power_next = prompt_power;
    if (stage2 && new_symbol) begin
      early_magnitude_i_next = magnitude(early_i);
      early_magnitude_q_next = magnitude(early_q);
      prompt_magnitude_i_next = magnitude(prompt_i);
      prompt_magnitude_q_next = magnitude(prompt_q);
      late_magnitude_i_next = magnitude(late_i);
      late_magnitude_q_next = magnitude(late_q);
    end
    if (stage3 && closed) begin
      early_energy_next = ENERGY_WIDTH'(early_magnitude_i) + ENERGY_WIDTH'(early_magnitude_q);
      late_energy_next = ENERGY_WIDTH'(late_magnitude_i) + ENERGY_WIDTH'(late_magnitude_q);
      prompt_power_next = 32'(prompt_magnitude_i) + 32'(prompt_magnitude_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage4 <= 1'b0;
    else
      stage4 <= stage3 && !stop && !arm;
  end

  always_ff @(posedge clk_symbol or negedge rst_n) begin
    if (!rst_n) begin
      early_magnitude_i <= '0;
      early_magnitude_q <= '0;
      prompt_magnitude_i <= '0;
      prompt_magnitude_q <= '0;
      late_magnitude_i <= '0;
      late_magnitude_q <= '0;
      early_energy <= '0;
      late_energy <= '0;
      prompt_power <= '0;
    end else begin
      early_magnitude_i <= early_magnitude_i_next;
      early_magnitude_q <= early_magnitude_q_next;
      prompt_magnitude_i <= prompt_magnitude_i_next;
      prompt_magnitude_q <= prompt_magnitude_q_next;
      late_magnitude_i <= late_magnitude_i_next;
      late_magnitude_q <= late_magnitude_q_next;
      early_energy <= early_energy_next;
      late_energy <= late_energy_next;
      prompt_power <= prompt_power_next;
    end
  end

  // Stages 4 and 5: delay-lock term and clipped advance
  assign energy_difference = DLL_WIDTH'(early_energy) - DLL_WIDTH'(late_energy);
  assign dll_scaled = (energy_difference <<< 8) >>> cfg.dll_shift;

  always_comb begin
    dll_term_next = dll_term;
    advance_raw_next = advance_raw;
    if (stage4 && closed)
      dll_term_next = dll_scaled;
    else if (stage4)
      dll_term_next = '0;
    if (stage5)
      advance_raw_next = ADVANCE_WIDTH'(cfg.nco_rate) + ADVANCE_WIDTH'(dll_term) + ADVANCE_WIDTH'(sym_term);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5 <= 1'b0;
      stage6 <= 1'b0;
    end else begin
      stage5 <= stage4 && !stop && !arm;
      stage6 <= stage5 && !stop && !arm;
    end
  end

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      dll_term <= '0;
      advance_raw <= '0;
    end else begin
      dll_term <= dll_term_next;
      advance_raw <= advance_raw_next;
    end
  end

  assign advance = advance_raw[ADVANCE_WIDTH-1] ? 24'd0 : ((advance_raw > ADVANCE_WIDTH'(24'hFFFFFF)) ? 24'hFFFFFF : advance_raw[23:0]);

  // Stage 6: NCO and replica
  assign nco_write = stage6 && !stop && !arm;
  assign frac_sum = {1'b0, x_frac} + {1'b0, advance};

  always_comb begin
    x_int_next = x_int;
    x_frac_next = x_frac;
    replica_next = replica;
    moved_next = moved;
    if (replica_load) begin
      x_int_next = start_int;
      x_frac_next = start_frac;
      replica_next = residue_to_state(jump_residue);
      moved_next = 1'b0;
    end else if (nco_write) begin
      x_frac_next = frac_sum[23:0];
      moved_next = frac_sum[24];
      if (frac_sum[24]) begin
        x_int_next = (x_int == rngcorr_pkg::CODE_LAST_CHIP) ? 18'd0 : x_int + 18'd1;
        replica_next = {replica[7] ^ replica[0], replica[17:1]};
      end
    end
  end

  always_ff @(posedge clk_nco or negedge rst_n) begin
    if (!rst_n) begin
      x_int <= '0;
      x_frac <= '0;
      replica <= '0;
      moved <= 1'b0;
    end else begin
      x_int <= x_int_next;
      x_frac <= x_frac_next;
      replica <= replica_next;
      moved <= moved_next;
    end
  end

  // NCO latency
  logic [3:0] cycles_since_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycles_since_sample <= '0;
    else if (stream_valid)
      cycles_since_sample <= 4'd1;
    else if (cycles_since_sample != 4'd15)
      cycles_since_sample <= cycles_since_sample + 4'd1;
  end

  // A simulation from a random state runs before the first reset has acted,
  // so the check waits for one.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The new phase is visible one cycle after the write edge, hence the + 1.
  nco_latency : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    nco_write |-> (cycles_since_sample + 4'd1 <= 4'(NCO_LATENCY_LIMIT)));

  every_sample_advances : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(active, 5) && !$past(stop || arm, 4) && !$past(stop || arm, 3) && !$past(stop || arm, 2)
    && !$past(stop || arm, 1) && !stop && !arm |-> nco_write);

  sample_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    stream_valid |-> !(stage1 || stage2 || stage3 || stage4 || stage5 || stage6));

`ifndef SYNTHESIS
  // Closed gates
  // Each register is compared with the value that it would take on a free
  // clock whenever its gate's enable pin is low, so an enable that misses a
  // load fails here even where the loop still happens to come out right.
  logic gates_checked;

  assign gates_checked = reset_seen && !scan_en;

  arm_gate_closed : assert property (@(posedge clk) disable iff (!rst_n || !gates_checked)
    !u_gate_arm.enable |->
      {start_sample_next, start_hypothesis_next, start_position_next, start_folded_next, start_frac_next,
       start_int_next, jump_exponent_next, jump_residue_next, jump_bit_next}
      === {start_sample, start_hypothesis, start_position, start_folded, start_frac,
           start_int, jump_exponent, jump_residue, jump_bit})
    else $error("arm registers change behind their closed gate");

  capture_gate_closed : assert property (@(posedge clk) disable iff (!rst_n || !gates_checked)
    !u_gate_capture.enable |->
      {sample_count_next, sample_i_next, sample_q_next} === {sample_count, sample_i, sample_q})
    else $error("sample capture changes behind its closed gate");

  chips_gate_closed : assert property (@(posedge clk) disable iff (!rst_n || !gates_checked)
    !u_gate_chips.enable |->
      {first_sample_next, new_symbol_next, mid_symbol_next, first_half_next, chip_early_next, chip_prompt_next,
       chip_late_next, stage_i_next, stage_q_next, previous_u_next, epoch_record_next}
      === {first_sample, new_symbol, mid_symbol, first_half, chip_early, chip_prompt,
           chip_late, stage_i, stage_q, previous_u, epoch_record})
    else $error("stage 1 registers change behind their closed gate");

  sums_gate_closed : assert property (@(posedge clk) disable iff (!rst_n || !gates_checked)
    !u_gate_sums.enable |->
      {early_i_next, early_q_next, prompt_i_next, prompt_q_next, late_i_next, late_q_next,
       half_sum_next, closed_next, sym_term_next, previous_i_next}
      === {early_i, early_q, prompt_i, prompt_q, late_i, late_q,
           half_sum, closed, sym_term, previous_i})
    else $error("symbol sums change behind their closed gate");

  symbol_gate_closed : assert property (@(posedge clk) disable iff (!rst_n || !gates_checked)
    !u_gate_symbol.enable |->
      {early_magnitude_i_next, early_magnitude_q_next, prompt_magnitude_i_next, prompt_magnitude_q_next,
       late_magnitude_i_next, late_magnitude_q_next, early_energy_next, late_energy_next, prompt_power_next}
      === {early_magnitude_i, early_magnitude_q, prompt_magnitude_i, prompt_magnitude_q,
           late_magnitude_i, late_magnitude_q, early_energy, late_energy, prompt_power})
    else $error("magnitudes or energies change behind their closed gate");

  advance_gate_closed : assert property (@(posedge clk) disable iff (!rst_n || !gates_checked)
    !u_gate_advance.enable |-> {dll_term_next, advance_raw_next} === {dll_term, advance_raw})
    else $error("loop terms change behind their closed gate");

  nco_gate_closed : assert property (@(posedge clk) disable iff (!rst_n || !gates_checked)
    !u_gate_nco.enable |-> {x_int_next, x_frac_next, replica_next, moved_next} === {x_int, x_frac, replica, moved})
    else $error("NCO changes behind its closed gate");
`endif

endmodule
