// Sample side of the block. Samples are registered at the pins, counted and
// packed two a word into the half of the sample buffer that belongs to their
// block. A completed block flips a toggle whose held data (half, searchable,
// start tag) the core picks up, and every sample crosses on a second toggle
// for tracking. START arrives as a two-bit Gray sequence number and makes the
// next sample taken the reference sample. On the core side a block and a
// reference mark count only if their tag equals start_seq in the cycle in
// which the core takes them, so a START that reaches the core while an older
// START's block or mark is crossing makes the core ignore it.
module smp_capture (
  // Sample clock side
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        smp_xing_rst_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  output logic        buf_men,
  output logic        buf_wen,
  output logic [7:0]  buf_addr,
  output logic [31:0] buf_din,
  output logic        write_half,

  // Core clock side
  input  logic        clk_core,
  input  logic        core_xing_rst_n,
  input  logic [1:0]  start_seq,
  output logic        smp_up,
  output logic        block_ready,
  output logic        block_half,
  output logic        block_ok,
  output logic        stream_valid,
  output logic signed [7:0] stream_i,
  output logic signed [7:0] stream_q,
  output logic        stream_ref,
  output logic        stream_block_start,
  output logic [31:0] stream_ref_count
);

  // Pin register
  logic       in_valid;
  logic [7:0] in_i;
  logic [7:0] in_q;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      in_valid <= 1'b0;
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_valid <= smp_valid;
      in_i <= smp_i;
      in_q <= smp_q;
    end
  end

  // Count, pack and write
  logic [31:0] count;
  logic [15:0] pair_low;
  logic        block_end;
  logic        alive;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      count <= '0;
      pair_low <= '0;
      buf_men <= 1'b0;
      buf_wen <= 1'b0;
      buf_addr <= '0;
      buf_din <= '0;
      block_end <= 1'b0;
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
      buf_men <= 1'b0;
      buf_wen <= 1'b0;
      block_end <= 1'b0;
      if (in_valid) begin
        count <= count + 32'd1;
        if (!count[0]) begin
          pair_low <= {in_i, in_q};
        end else begin
          buf_men <= 1'b1;
          buf_wen <= 1'b1;
          buf_addr <= count[8:1];
          buf_din <= {in_i, in_q, pair_low};
        end
        if (count[7:0] == 8'hFF) begin
          block_end <= 1'b1;
        end
      end
    end
  end

  assign write_half = buf_addr[7];

  // START from the core
  logic [1:0] seq_sync;
  logic [1:0] seq_seen;
  logic       start_seen;

  sync_2ff #(.WIDTH(2)) u_start_sync (
    .clk(clk_smp),
    .rst_n(smp_xing_rst_n),
    .d(start_seq),
    .q(seq_sync)
  );

  assign start_seen = seq_sync != seq_seen;

  // Reference sample and block tags
  logic        ref_armed;
  logic        ref_taken;
  logic [1:0]  tag;
  logic        block_searchable;
  logic [1:0]  block_tag;
  logic        is_ref;

  assign is_ref = in_valid && ref_armed && !start_seen;

  always_ff @(posedge clk_smp or negedge smp_xing_rst_n) begin
    if (!smp_xing_rst_n) begin
      seq_seen <= '0;
      ref_armed <= 1'b0;
      ref_taken <= 1'b0;
      tag <= '0;
      block_searchable <= 1'b0;
      block_tag <= '0;
    end else begin
      seq_seen <= seq_sync;
      if (start_seen) begin
        ref_armed <= 1'b1;
        ref_taken <= 1'b0;
        tag <= seq_sync;
        block_searchable <= 1'b0;
      end else if (in_valid) begin
        if (ref_armed) begin
          ref_armed <= 1'b0;
          ref_taken <= 1'b1;
        end
        if (count[7:0] == 8'h00) begin
          block_searchable <= ref_taken || ref_armed;
          block_tag <= tag;
        end
      end
    end
  end

  // Held data and toggles toward the core
  logic        ready_toggle;
  logic        ready_half;
  logic        ready_searchable;
  logic [1:0]  ready_tag;
  logic        sample_toggle;
  logic [15:0] sample_data;
  logic        sample_ref;
  logic        sample_block_start;
  logic [1:0]  sample_tag;
  logic [31:0] ref_count;

  always_ff @(posedge clk_smp or negedge smp_xing_rst_n) begin
    if (!smp_xing_rst_n) begin
      ready_toggle <= 1'b0;
      ready_half <= 1'b0;
      ready_searchable <= 1'b0;
      ready_tag <= '0;
      sample_toggle <= 1'b0;
      sample_data <= '0;
      sample_ref <= 1'b0;
      sample_block_start <= 1'b0;
      sample_tag <= '0;
      ref_count <= '0;
    end else begin
      // Data is held one edge before the toggle flips and the last word is written at that edge
      if (in_valid && count[7:0] == 8'hFF) begin
        ready_half <= count[8];
        ready_searchable <= block_searchable && !start_seen;
        ready_tag <= block_tag;
      end
      if (block_end) begin
        ready_toggle <= !ready_toggle;
      end
      if (in_valid) begin
        sample_toggle <= !sample_toggle;
        sample_data <= {in_i, in_q};
        sample_ref <= is_ref;
        sample_block_start <= count[7:0] == 8'h00;
        sample_tag <= start_seen ? seq_sync : tag;
        if (is_ref) begin
          ref_count <= count;
        end
      end
    end
  end

  // Core side receivers
  logic ready_sync;
  logic ready_seen;
  logic sample_sync;
  logic sample_seen;
  logic       block_searchable_core;
  logic [1:0] block_tag_core;
  logic       stream_mark;
  logic [1:0] stream_tag;

  sync_2ff #(.WIDTH(1)) u_ready_sync (
    .clk(clk_core),
    .rst_n(core_xing_rst_n),
    .d(ready_toggle),
    .q(ready_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sample_sync (
    .clk(clk_core),
    .rst_n(core_xing_rst_n),
    .d(sample_toggle),
    .q(sample_sync)
  );

  sync_2ff #(.WIDTH(1)) u_alive_sync (
    .clk(clk_core),
    .rst_n(core_xing_rst_n),
    .d(alive),
    .q(smp_up)
  );

  always_ff @(posedge clk_core or negedge core_xing_rst_n) begin
    if (!core_xing_rst_n) begin
      ready_seen <= 1'b0;
      block_ready <= 1'b0;
      block_half <= 1'b0;
      block_searchable_core <= 1'b0;
      block_tag_core <= '0;
      sample_seen <= 1'b0;
      stream_valid <= 1'b0;
      stream_i <= '0;
      stream_q <= '0;
      stream_mark <= 1'b0;
      stream_tag <= '0;
      stream_block_start <= 1'b0;
      stream_ref_count <= '0;
    end else begin
      ready_seen <= ready_sync;
      block_ready <= ready_sync != ready_seen;
      if (ready_sync != ready_seen) begin
        block_half <= ready_half;
        block_searchable_core <= ready_searchable;
        block_tag_core <= ready_tag;
      end

      sample_seen <= sample_sync;
      stream_valid <= sample_sync != sample_seen;
      // The mark lasts one cycle, the cycle of stream_valid
      stream_mark <= sample_sync != sample_seen && sample_ref;
      if (sample_sync != sample_seen) begin
        stream_i <= sample_data[15:8];
        stream_q <= sample_data[7:0];
        stream_tag <= sample_tag;
        stream_block_start <= sample_block_start;
        stream_ref_count <= ref_count;
      end
    end
  end

  // block_ok is read only with block_ready, and stream_ref only with stream_valid
  assign block_ok = block_searchable_core && block_tag_core == start_seq;
  assign stream_ref = stream_mark && stream_tag == start_seq;

endmodule
