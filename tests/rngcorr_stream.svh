// Ranging code, sample stream and search model of the whole-block unit benches

// Code: a(i + 18) = a(i + 7) xor a(i), chips 0 to 17 all ones
localparam int CODE_LENGTH = 262143;

bit code_chip[CODE_LENGTH];

initial begin
  for (int i = 0; i < 18; i++)
    code_chip[i] = 1'b1;
  for (int i = 18; i < CODE_LENGTH; i++)
    code_chip[i] = code_chip[i - 11] ^ code_chip[i - 18];
end

function automatic int code_level(longint position);
  return code_chip[int'((position >> 2) % longint'(CODE_LENGTH))] ? -1 : 1;
endfunction

// Samples: Q carries the code at SIGNAL_POSITION + sample count, I carries noise. The mirror
// keeps every sample taken since the last release of rst_smp_n, by sample count, and the time
// of the edge that took each block's last sample.
localparam longint SIGNAL_POSITION = 40000;
localparam int AMPLITUDE = 60;

bit      samples_on = 1'b1;
int      smp_edges_out = 0;
int      taken_i[$];
int      taken_q[$];
realtime block_end_time;
event    block_end;

always @(negedge clk_smp) begin
  int position;
  position = taken_q.size();
  smp_i <= 8'($signed(8'($urandom_range(40))) - 8'sd20);
  smp_q <= 8'(AMPLITUDE * code_level(SIGNAL_POSITION + longint'(position)) + int'($urandom_range(30)) - 15);
  smp_valid <= samples_on;
end

always @(posedge clk_smp or negedge rst_smp_n) begin
  if (!rst_smp_n) begin
    smp_edges_out = 0;
    taken_i.delete();
    taken_q.delete();
  end else begin
    if (smp_edges_out >= 2 && smp_valid) begin
      taken_i.push_back(int'($signed(smp_i)));
      taken_q.push_back(int'($signed(smp_q)));
      if (taken_q.size() % BLOCK_SAMPLES == 0) begin
        block_end_time = $realtime;
        -> block_end;
      end
    end
    if (smp_edges_out < 2)
      smp_edges_out++;
  end
end

// Search model: one dwell of one sweep from the reference sample
localparam int DWELL_BLOCKS = (WINDOWS + REPLAYS_PER_BLOCK - 1) / REPLAYS_PER_BLOCK;
logic [31:0] model_acc[HYPOTHESES];
int          model_peak_hyp;
logic [31:0] model_peak_value;

function automatic bit model_search(int ref_count, int offset);
  int first;
  first = (BLOCK_SAMPLES - (ref_count % BLOCK_SAMPLES)) % BLOCK_SAMPLES;
  if (ref_count + first + BLOCK_SAMPLES * DWELL_BLOCKS > taken_q.size())
    return 1'b0;
  for (int window = 0; window < WINDOWS; window++) begin
    int block_first;
    block_first = ref_count + first + BLOCK_SAMPLES * (window / REPLAYS_PER_BLOCK);
    for (int j = 0; j < CORRELATORS; j++) begin
      int h;
      longint sum_i;
      longint sum_q;
      h = window * CORRELATORS + j;
      if (h >= HYPOTHESES)
        break;
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < BLOCK_SAMPLES; n++) begin
        int level;
        level = code_level(longint'(offset + first + BLOCK_SAMPLES * (window / REPLAYS_PER_BLOCK) + n + 2 * h));
        sum_i += level * taken_i[block_first + n];
        sum_q += level * taken_q[block_first + n];
      end
      model_acc[h] = 32'((sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q));
    end
  end
  model_peak_hyp = 0;
  model_peak_value = model_acc[0];
  for (int h = 1; h < HYPOTHESES; h++)
    if (model_acc[h] > model_peak_value) begin
      model_peak_value = model_acc[h];
      model_peak_hyp = h;
    end
  return 1'b1;
endfunction
