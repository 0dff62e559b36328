// Replays one half of the sample buffer, one sample a cycle, to the array.
// A start pulse issues sample 0 and the reader issues samples 1 to 255 in the
// following cycles, reading a word every other cycle. Flags for the first and
// last sample travel with the data, so the band stage knows when the
// correlators capture and restart. The stage two cycles before the band
// stage is exported for the clock-gate enables. Each band has its own sample
// register, and each band of each slice its own capture flop. The band
// registers run on their band's gate, the rest of the reader on the replay gate.
module replay_reader
  import rngcorr_pkg::*;
(
  input  logic clk,
  input  logic [BANDS-1:0] clk_band,
  input  logic rst_n,
  input  logic start,
  input  logic half,
  input  logic abort,

  // Sample buffer port B
  output logic        buf_men,
  output logic        buf_ren,
  output logic [7:0]  buf_addr,
  input  logic [31:0] buf_dout,

  output logic busy,
  output logic busy_half,
  output logic pipe_busy,

  // Band stage two cycles ahead
  output logic ahead_valid,
  output logic ahead_capture,
  output logic ahead_complete,

  // Band stage
  output logic band_valid,
  output logic [SLICES-1:0][BANDS-1:0] band_capture,
  output logic [BANDS-1:0][15:0] band_sample
);

  localparam int BAND_STAGE = 5;

  // Issue
  logic       active;
  logic [7:0] count;
  logic       issue;
  logic [7:0] index;
  logic       read_half;

  assign issue = start || (active && !abort);
  assign index = start ? 8'd0 : count;
  assign read_half = start ? half : busy_half;
  assign busy = active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      busy_half <= 1'b0;
      buf_men <= 1'b0;
      buf_ren <= 1'b0;
      buf_addr <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        count <= 8'd1;
        busy_half <= half;
      end else if (active) begin
        count <= count + 8'd1;
        if (abort || count == 8'hFF) begin
          active <= 1'b0;
        end
      end
      buf_men <= issue && !index[0];
      buf_ren <= issue && !index[0];
      if (issue && !index[0]) begin
        buf_addr <= {read_half, index[7:1]};
      end
    end
  end

  // Sample flags, one stage a cycle
  logic [BAND_STAGE:1]   valid_pipe;
  logic [BAND_STAGE-1:1] first_pipe;
  logic [BAND_STAGE:1]   last_pipe;
  logic [3:1]            odd_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      odd_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[BAND_STAGE-1:1], issue};
      first_pipe <= {first_pipe[BAND_STAGE-2:1], issue && index == 8'd0};
      last_pipe <= {last_pipe[BAND_STAGE-1:1], issue && index == 8'hFF};
      odd_pipe <= {odd_pipe[2:1], index[0]};
    end
  end

  // Read data and sample select
  logic [31:0] read_word;
  logic [15:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      sample <= '0;
    end else begin
      read_word <= buf_dout;
      sample <= odd_pipe[3] ? read_word[31:16] : read_word[15:0];
    end
  end

  // Capture at a replay's first sample, or after a last sample that no replay follows.
  // The flag reaches about 70 flops in every correlator, so each band of each slice
  // gets its own copy and no copy drives more than two correlators.
  logic capture_next;

  assign capture_next = (valid_pipe[4] && first_pipe[4]) || (valid_pipe[5] && last_pipe[5]);

  // Band registers
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    always_ff @(posedge clk_band[b] or negedge rst_n) begin
      if (!rst_n) begin
        band_sample[b] <= '0;
        for (int s = 0; s < SLICES; s++) begin
          band_capture[s][b] <= 1'b0;
        end
      end else begin
        band_sample[b] <= sample;
        for (int s = 0; s < SLICES; s++) begin
          band_capture[s][b] <= capture_next;
        end
      end
    end
  end

  assign band_valid = valid_pipe[5];
  assign ahead_valid = valid_pipe[3];
  assign ahead_capture = (valid_pipe[3] && first_pipe[3]) || (valid_pipe[4] && last_pipe[4]);
  assign ahead_complete = valid_pipe[4] && last_pipe[4];

  // Every flag stage is set only together with its valid stage, so the valid stages alone tell
  // whether a sample is still on its way to the bands
  assign pipe_busy = active || valid_pipe != '0;

endmodule
