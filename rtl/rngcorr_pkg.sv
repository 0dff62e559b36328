// Shared sizes, register indices and the configuration snapshot
package rngcorr_pkg;

  // Array size
  localparam int CORRELATORS = 48;
  localparam int LANES = 8;
  localparam int SLICES = CORRELATORS / LANES;
  localparam int HYPOTHESES = 2048;
  localparam int WINDOWS = (HYPOTHESES + CORRELATORS - 1) / CORRELATORS;
  localparam int REPLAYS_PER_BLOCK = 10;
  localparam int BLOCK_SAMPLES = 256;
  localparam int BANDS = LANES / 2;
  localparam int BANK_WORDS = HYPOTHESES / LANES;
  localparam int DUMP_STEPS = 2 * SLICES + 5;
  localparam int ACC_BITS = 17;

  // Code
  localparam int CODE_BITS = 18;
  localparam logic [CODE_BITS-1:0] CODE_LAST_CHIP = 18'h3FFFE;

  localparam logic [7:0] VERSION = 8'h02;
  localparam logic [15:0] ID_MAGIC = 16'h524E;

  // Core-side read registers, word index from 0x040
  localparam logic [4:0] RD_STATUS = 5'd0;
  localparam logic [4:0] RD_PEAK_VALUE = 5'd1;
  localparam logic [4:0] RD_PEAK_INFO = 5'd2;
  localparam logic [4:0] RD_REF_SAMPLE = 5'd3;
  localparam logic [4:0] RD_TRACK_PHASE = 5'd4;
  localparam logic [4:0] RD_TRACK_PROMPT = 5'd5;
  localparam logic [4:0] RD_BANK_DATA = 5'd6;
  localparam logic [4:0] RD_STAT_BLOCKS = 5'd7;
  localparam logic [4:0] RD_STAT_REPLAYS = 5'd8;
  localparam logic [4:0] RD_STAT_UPDATES = 5'd9;
  localparam logic [4:0] RD_STAT_MAX_CYCLES = 5'd10;

  // Configuration copied at START
  typedef struct packed {
    logic continuous;
    logic auto_track;
    logic [19:0] code_offset;
    logic [7:0] dwell;
    logic [31:0] threshold;
    logic [23:0] nco_rate;
    logic [3:0] dll_shift;
    logic [3:0] sym_shift;
    logic [2:0] sym_log2;
    logic [4:0] epoch_log2;
  } cfg_t;

  // Record types
  localparam logic [1:0] REC_PEAK = 2'b01;
  localparam logic [1:0] REC_EPOCH = 2'b10;

endpackage
