// Finds the largest accumulator and its hypothesis after a dwell. Word a of
// all eight banks is read in one slot, words in increasing order, in every
// slot that no dump takes. The eight values are reduced in pairs over three
// registered stages, the lower lane winning ties, and a strictly larger value
// replaces the running peak, so the lowest hypothesis wins among equals.
module peak_search
  import rngcorr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    abort,
  input  logic                    dump_busy,
  output logic                    clock_request,
  output logic                    read,
  output logic [7:0]              word,
  input  logic [LANES-1:0][31:0]  read_data,
  output logic                    done,
  output logic [31:0]             peak_value,
  output logic [10:0]             peak_hyp
);

  // Read issue, two cycles after the gates were asked for
  logic       issuing;
  logic [1:0] warm;

  assign read = issuing && warm == 2'd0 && !dump_busy;

  // Data arrives three cycles after its read
  logic [2:0]       data_pipe;
  logic [2:0][7:0]  word_pipe;

  // Pairwise reduction
  logic             stage1_valid;
  logic [7:0]       stage1_word;
  logic [3:0][31:0] stage1_value;
  logic [3:0]       stage1_lane;
  logic             stage2_valid;
  logic [7:0]       stage2_word;
  logic [1:0][31:0] stage2_value;
  logic [1:0][1:0]  stage2_lane;
  logic             stage3_valid;
  logic [7:0]       stage3_word;
  logic [31:0]      stage3_value;
  logic [2:0]       stage3_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      warm <= '0;
      word <= '0;
      clock_request <= 1'b0;
      data_pipe <= '0;
      word_pipe <= '0;
      stage1_valid <= 1'b0;
      stage1_word <= '0;
      stage1_value <= '0;
      stage1_lane <= '0;
      stage2_valid <= 1'b0;
      stage2_word <= '0;
      stage2_value <= '0;
      stage2_lane <= '0;
      stage3_valid <= 1'b0;
      stage3_word <= '0;
      stage3_value <= '0;
      stage3_lane <= '0;
      peak_value <= '0;
      peak_hyp <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      // Issue
      if (abort) begin
        issuing <= 1'b0;
        clock_request <= 1'b0;
      end else if (start) begin
        issuing <= 1'b1;
        warm <= 2'd2;
        word <= '0;
        clock_request <= 1'b1;
        peak_value <= '0;
        peak_hyp <= '0;
      end else begin
        if (warm != 2'd0) begin
          warm <= warm - 2'd1;
        end
        if (read) begin
          word <= word + 8'd1;
          if (word == 8'hFF) begin
            issuing <= 1'b0;
          end
        end
      end

      data_pipe <= {data_pipe[1:0], read && !abort};
      word_pipe <= {word_pipe[1:0], word};

      // Stage 1: lanes 2p and 2p+1
      stage1_valid <= data_pipe[2] && !abort;
      stage1_word <= word_pipe[2];
      for (int p = 0; p < 4; p++) begin
        if (read_data[2*p] >= read_data[2*p+1]) begin
          stage1_value[p] <= read_data[2*p];
          stage1_lane[p] <= 1'b0;
        end else begin
          stage1_value[p] <= read_data[2*p+1];
          stage1_lane[p] <= 1'b1;
        end
      end

      // Stage 2
      stage2_valid <= stage1_valid && !abort;
      stage2_word <= stage1_word;
      for (int p = 0; p < 2; p++) begin
        if (stage1_value[2*p] >= stage1_value[2*p+1]) begin
          stage2_value[p] <= stage1_value[2*p];
          stage2_lane[p] <= {1'b0, stage1_lane[2*p]};
        end else begin
          stage2_value[p] <= stage1_value[2*p+1];
          stage2_lane[p] <= {1'b1, stage1_lane[2*p+1]};
        end
      end

      // Stage 3
      stage3_valid <= stage2_valid && !abort;
      stage3_word <= stage2_word;
      if (stage2_value[0] >= stage2_value[1]) begin
        stage3_value <= stage2_value[0];
        stage3_lane <= {1'b0, stage2_lane[0]};
      end else begin
        stage3_value <= stage2_value[1];
        stage3_lane <= {1'b1, stage2_lane[1]};
      end

      // Running peak
      if (stage3_valid && !abort && stage3_value > peak_value) begin
        peak_value <= stage3_value;
        peak_hyp <= {stage3_word, stage3_lane};
      end

      // Finished when the last word has left the reduction
      if (clock_request && !abort && !start && !issuing && data_pipe == 3'd0 && !stage1_valid
          && !stage2_valid && !stage3_valid) begin
        clock_request <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
