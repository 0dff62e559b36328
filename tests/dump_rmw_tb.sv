// Unit bench of dump_rmw with its bank: dump slots edge by edge, back-to-back dumps, peak and bus reads
`timescale 1ns/1ps
module dump_rmw_tb;
  import rngcorr_pkg::*;

  localparam int K = SLICES;
  localparam int DUMPS = 400;
  localparam int WINDOWS_PER_BANK = (256 + K - 1) / K;
  localparam int LAST_OWNED_STEP = 2 * K + 4;

  logic clk = 1'b0;
  always #3.57 clk = !clk;

  logic                  rst_n;
  logic [5:0]            step_next;
  logic [8:0]            base_word;
  logic                  write_mode;
  logic [2*ACC_BITS-1:0] chain_value;
  logic                  peak_read;
  logic [7:0]            peak_word;
  logic                  back_read;
  logic [7:0]            back_word;
  logic                  men;
  logic                  wen;
  logic                  ren;
  logic [7:0]            addr;
  logic [31:0]           din;
  logic [31:0]           dout;
  logic [31:0]           read_data;

  dump_rmw dut (
    .clk(clk),
    .clk_core(clk),
    .rst_n(rst_n),
    .step_next(step_next),
    .base_word(base_word),
    .write_mode(write_mode),
    .chain_value(chain_value),
    .peak_read(peak_read),
    .peak_word(peak_word),
    .back_read(back_read),
    .back_word(back_word),
    .bank_men(men),
    .bank_wen(wen),
    .bank_ren(ren),
    .bank_addr(addr),
    .bank_din(din),
    .bank_dout(dout),
    .read_data(read_data)
  );

  sram_acc_1p u_bank (
    .clk(clk),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
    .dout(dout)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [31:0] magnitude(input logic [2*ACC_BITS-1:0] value);
    logic signed [ACC_BITS-1:0] vi;
    logic signed [ACC_BITS-1:0] vq;
    vi = value[2*ACC_BITS-1:ACC_BITS];
    vq = value[ACC_BITS-1:0];
    return 32'(vi < 0 ? -vi : vi) + 32'(vq < 0 ? -vq : vq);
  endfunction

  // Next dump, taken over at its capture edge
  logic [2*ACC_BITS-1:0] next_values [K];
  int                    next_base;
  bit                    next_first;

  // Dump chain: value m comes from slice K - 1 - m
  logic [2*ACC_BITS-1:0] chain [K];
  int                    chain_end;

  assign chain_value = chain[chain_end];

  // Bank accesses that the dump must make, by edge number. A read slot's data is the
  // update that its write will add.
  typedef struct {
    bit          write;
    logic [7:0]  word;
    logic [31:0] data;
    int          value;
  } access_t;

  access_t     expected [int];
  bit          owned [int];
  logic [31:0] read_expected [int];
  logic [31:0] model [256];
  bit          model_known [256];
  int          edge_number;
  int          since_capture;
  bit          request_seen;
  logic [7:0]  request_word;
  int          dump_reads;
  int          dump_writes;
  int          slot_reads;

  // Bank port, edge by edge
  always @(posedge clk) begin
    edge_number++;
    since_capture++;

    if (rst_n) begin
      check(!(men && wen && ren), "write and read in one access");

      if (expected.exists(edge_number)) begin
        access_t slot;
        slot = expected[edge_number];
        expected.delete(edge_number);
        if (slot.write) begin
          check(men && wen && !ren && addr == slot.word && din == slot.data,
                $sformatf("edge %0d of value %0d: men %b wen %b ren %b word %0d data %h, expected the write of %h to word %0d",
                          since_capture, slot.value, men, wen, ren, addr, din, slot.data, slot.word));
          dump_writes++;
          model[slot.word] = slot.data;
          model_known[slot.word] = 1'b1;
        end else begin
          check(men && ren && !wen && addr == slot.word,
                $sformatf("edge %0d of value %0d: men %b wen %b ren %b word %0d, expected a read of word %0d",
                          since_capture, slot.value, men, wen, ren, addr, slot.word));
          dump_reads++;
          expected[edge_number + 5] = '{1'b1, slot.word, model[slot.word] + slot.data, slot.value};
        end
      end else if (owned.exists(edge_number)) begin
        check(!men && !wen && !ren, $sformatf("edge %0d of a dump: bank used in a slot the dump leaves idle", since_capture));
      end else begin
        check(!wen, "bank written outside a dump's write slots");
        if (request_seen) begin
          check(men && ren && !wen && addr == request_word,
                $sformatf("free-slot read of word %0d not made at the next edge", request_word));
          slot_reads++;
        end else begin
          check(!men, "bank access with no dump and no request");
        end
      end
      owned.delete(edge_number);

      // Read data is registered one edge after the bank edge
      if (read_expected.exists(edge_number)) begin
        check(read_data == read_expected[edge_number],
              $sformatf("read returned %h, expected %h", read_data, read_expected[edge_number]));
        read_expected.delete(edge_number);
      end
      if (men && ren && !wen && model_known[addr]) read_expected[edge_number + 2] = model[addr];
    end

    // Requests that this edge takes, outside the steps that the dump owns
    request_seen = (peak_read || back_read) && !owned.exists(edge_number + 1);
    request_word = peak_read ? peak_word : back_word;

    // Capture edge: the chain takes the new values and the dump's slots are fixed
    if (step_next == 6'd1) begin
      since_capture = 0;
      for (int m = 0; m < K; m++) begin
        int w;
        chain[m] <= next_values[m];
        w = next_base + K - 1 - m;
        if (w < 256) begin
          if (next_first)
            expected[edge_number + 2 * m + 7] = '{1'b1, 8'(w), magnitude(next_values[m]), m};
          else
            expected[edge_number + 2 * m + 2] = '{1'b0, 8'(w), magnitude(next_values[m]), m};
        end
      end
      for (int s = 1; s <= LAST_OWNED_STEP; s++) owned[edge_number + s + 1] = 1'b1;
      chain_end <= 0;
    end else if (since_capture % 2 == 1 && since_capture >= 3 && since_capture <= 2 * K - 1) begin
      // The chain's end holds each value for two steps
      chain_end <= chain_end + 1;
    end
  end

  // K values with K different magnitudes, so a word given its neighbour's total is caught
  task automatic pick_values();
    bit repeated;
    do begin
      repeated = 1'b0;
      for (int m = 0; m < K; m++) begin
        next_values[m] = {17'($urandom_range(0, 131071)), 17'($urandom_range(0, 131071))};
        for (int j = 0; j < m; j++) begin
          if (magnitude(next_values[j]) == magnitude(next_values[m])) repeated = 1'b1;
        end
      end
    end while (repeated);
  endtask

  task automatic run_dump(input int window_base, input bit first_sweep);
    pick_values();
    next_base = window_base;
    next_first = first_sweep;
    base_word <= 9'(window_base);
    write_mode <= first_sweep;
    for (int s = 1; s <= DUMP_STEPS; s++) begin
      step_next <= 6'(s);
      @(posedge clk);
      peak_read <= 1'b0;
      back_read <= 1'b0;
    end
    step_next <= 6'd0;
  endtask

  // A peak read or a bus read in a free slot, never both
  task automatic maybe_request();
    logic [7:0] w;
    if ($urandom_range(0, 1) == 1) begin
      w = 8'($urandom_range(0, 255));
      if ($urandom_range(0, 1) == 1) begin
        peak_read <= 1'b1;
        peak_word <= w;
      end else begin
        back_read <= 1'b1;
        back_word <= w;
      end
    end
  endtask

  task automatic gap_cycles(input int cycles);
    repeat (cycles) begin
      maybe_request();
      @(posedge clk);
      peak_read <= 1'b0;
      back_read <= 1'b0;
    end
  endtask

  int gap;
  int dump_count;
  int dropped_windows;

  initial begin
    rst_n = 1'b0;
    step_next = '0;
    base_word = '0;
    write_mode = 1'b0;
    peak_read = 1'b0;
    back_read = 1'b0;
    peak_word = '0;
    back_word = '0;
    chain_end = 0;
    edge_number = 0;
    since_capture = 1000;
    request_seen = 1'b0;
    dump_reads = 0;
    dump_writes = 0;
    slot_reads = 0;
    dropped_windows = 0;
    for (int w = 0; w < 256; w++) begin
      model[w] = '0;
      model_known[w] = 1'b0;
    end
    for (int m = 0; m < K; m++) begin
      chain[m] = '0;
      next_values[m] = '0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // First sweep writes every word, the last window past word 255 included
    for (int w = 0; w < WINDOWS_PER_BANK; w++) begin
      run_dump(w * K, 1'b1);
      gap_cycles($urandom_range(0, 1));
    end

    // Later sweeps add; now and then a dwell starts again and writes
    dump_count = 0;
    while (dump_count < DUMPS) begin
      int window_base;
      bit first_sweep;
      window_base = $urandom_range(0, WINDOWS_PER_BANK - 1) * K;
      if (dump_count % 50 == 7) window_base = 256 - K / 2;
      if (window_base + K > 256) dropped_windows++;
      first_sweep = $urandom_range(0, 9) == 0;
      run_dump(window_base, first_sweep);

      // The step after the dump's last already belongs to the peak search and readback
      maybe_request();
      gap = $urandom_range(0, 3);
      if (gap > 0) begin
        @(posedge clk);
        peak_read <= 1'b0;
        back_read <= 1'b0;
        gap_cycles(gap - 1);
      end
      dump_count++;
    end
    @(posedge clk);
    peak_read <= 1'b0;
    back_read <= 1'b0;
    repeat (8) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d dump accesses never checked", expected.size()));

    // Every word once more through the bus read path
    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      back_read = 1'b1;
      back_word = 8'(w);
      @(negedge clk);
      back_read = 1'b0;
      repeat (2) @(negedge clk);
      check(read_data == model[w], $sformatf("word %0d holds %h, expected %h", w, read_data, model[w]));
    end

    $display("%0d dumps (%0d past word 255): %0d dump reads, %0d dump writes, %0d free-slot reads",
             WINDOWS_PER_BANK + DUMPS, dropped_windows, dump_reads, dump_writes, slot_reads);
    check(dump_writes > 0 && dump_reads > 0 && slot_reads > 0 && dropped_windows > 0, "a kind of access never ran");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dump_rmw_tb failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "dump_rmw_tb timed out");
  end

endmodule
