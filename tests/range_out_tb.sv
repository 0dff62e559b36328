// Unit bench for range_out: order, exactly-once delivery, lost records and the epoch strobe
`timescale 1ns / 1ps

module range_out_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic peak_valid = 1'b0;
  logic [63:0] peak_record = '0;
  logic epoch_valid = 1'b0;
  logic [63:0] epoch_record = '0;
  logic res_ready = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
  logic res_epoch;
  logic record_lost;

  range_out dut (.*);

  always #3.57 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Cycle model: four FIFO entries behind the output register, room judged
  // on the fill at the start of the cycle, peak entered before epoch
  logic [63:0] model_fifo [$];
  logic model_valid = 1'b0;
  logic [63:0] model_data = '0;
  logic model_lost = 1'b0;
  logic model_epoch = 1'b0;

  // Delivery: every kept record once and in order
  logic [63:0] kept [$];
  int delivered = 0;
  int lost_count = 0;
  int made = 0;
  int epochs_made = 0;
  int strobes = 0;
  longint tag = 1;

  always @(posedge clk) begin
    if (rst_n) begin
      bit load;
      bit peak_in;
      bit epoch_in;
      int fill;
      load = !model_valid || res_ready;
      fill = model_fifo.size();

      if (res_valid && res_ready) begin
        check(kept.size() > 0, "record delivered that was never kept");
        if (kept.size() > 0) begin
          check(res_data == kept[0], $sformatf("delivered %h expected %h", res_data, kept[0]));
          void'(kept.pop_front());
        end
        delivered++;
      end

      if (res_epoch)
        strobes++;
      if (record_lost)
        lost_count++;

      peak_in = peak_valid && fill < 4;
      epoch_in = epoch_valid && (fill + int'(peak_in)) < 4;
      model_lost = (peak_valid && !peak_in) || (epoch_valid && !epoch_in);
      model_epoch = epoch_valid;
      if (load) begin
        model_valid = fill != 0;
        if (fill != 0)
          model_data = model_fifo.pop_front();
      end
      if (peak_in) begin
        model_fifo.push_back(peak_record);
        kept.push_back(peak_record);
      end
      if (epoch_in) begin
        model_fifo.push_back(epoch_record);
        kept.push_back(epoch_record);
      end
      if (peak_valid)
        made++;
      if (epoch_valid) begin
        made++;
        epochs_made++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      check(res_valid == model_valid, $sformatf("res_valid %b expected %b", res_valid, model_valid));
      if (model_valid)
        check(res_data == model_data, $sformatf("res_data %h expected %h", res_data, model_data));
      check(record_lost == model_lost, $sformatf("record_lost %b expected %b", record_lost, model_lost));
      check(res_epoch == model_epoch, $sformatf("res_epoch %b expected %b", res_epoch, model_epoch));
    end
  end

  // Stimulus: records with unique tags, ready in one of several modes
  int ready_mode = 0;
  int record_percent = 20;
  bit single_record = 1'b0;
  int lost_before = 0;

  task automatic run_cycles(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #1;
      peak_valid = $urandom_range(0, 99) < record_percent;
      epoch_valid = $urandom_range(0, 99) < record_percent;
      if (single_record && peak_valid)
        epoch_valid = 1'b0;
      peak_record = {2'b01, 14'd0, 48'(tag)};
      tag++;
      epoch_record = {2'b10, 14'd0, 48'(tag)};
      tag++;
      case (ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = $urandom_range(0, 1) == 1;
        2: res_ready = $urandom_range(0, 99) < 2;
        default: res_ready = 1'b0;
      endcase
    end
  endtask

  task automatic drain();
    @(posedge clk);
    #1;
    peak_valid = 1'b0;
    epoch_valid = 1'b0;
    res_ready = 1'b1;
    repeat (10) @(posedge clk);
    check(kept.size() == 0, $sformatf("%0d records never delivered", kept.size()));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Ready held high, at most one record a cycle: nothing is lost
    ready_mode = 0;
    record_percent = 60;
    single_record = 1'b1;
    run_cycles(2000);
    drain();
    check(lost_count == 0, "records lost with ready held high");
    single_record = 1'b0;

    // Ready held high, both kinds in every cycle: one taken a cycle, so the FIFO fills
    record_percent = 100;
    run_cycles(50);
    drain();
    check(lost_count > 0, "no loss at two records a cycle");

    // Random ready
    ready_mode = 1;
    record_percent = 20;
    run_cycles(5000);
    drain();

    // Long stalls: ready about one cycle in fifty
    ready_mode = 2;
    record_percent = 5;
    run_cycles(5000);
    drain();

    // Ready low: exactly four FIFO entries and the output register hold records
    ready_mode = 3;
    lost_before = lost_count;
    @(posedge clk);
    #1;
    res_ready = 1'b0;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #1;
      peak_valid = 1'b1;
      epoch_valid = 1'b0;
      peak_record = {2'b01, 14'd0, 48'(tag)};
      tag++;
    end
    @(posedge clk);
    #1;
    peak_valid = 1'b0;
    repeat (3) @(posedge clk);
    check(lost_count - lost_before == 3,
          $sformatf("%0d lost of 8 with ready low, expected 3", lost_count - lost_before));
    drain();

    check(strobes == epochs_made, $sformatf("%0d strobes for %0d epochs", strobes, epochs_made));

    // Reset with records inside: res_valid low, FIFO emptied
    ready_mode = 3;
    run_cycles(20);
    #1;
    rst_n = 1'b0;
    #1;
    check(!res_valid && !res_epoch && !record_lost, "outputs during reset");
    model_fifo.delete();
    kept.delete();
    model_valid = 1'b0;
    model_lost = 1'b0;
    model_epoch = 1'b0;
    peak_valid = 1'b0;
    epoch_valid = 1'b0;
    @(posedge clk);
    #1;
    check(!res_valid && !res_epoch, "outputs held in reset");
    rst_n = 1'b1;
    strobes = 0;
    epochs_made = 0;
    ready_mode = 1;
    record_percent = 30;
    run_cycles(1000);
    drain();

    check(strobes == epochs_made, $sformatf("%0d strobes for %0d epochs", strobes, epochs_made));
    $display("%0d records made, %0d delivered, %0d lost", made, delivered, lost_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "range_out_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "range_out_tb: watchdog");
  end

endmodule
