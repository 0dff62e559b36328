// Unit bench for ahb_regs: registers, ERROR cases, resets in mid-transfer and events
`timescale 1ns / 1ps

module ahb_regs_tb;

  logic hclk = 1'b0;
  logic clk_core = 1'b0;
  logic hresetn = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic core_rst_n;
  logic bus_rst_core_n;
  logic cmd_start;
  logic cmd_stop;
  rngcorr_pkg::cfg_t cfg;
  logic rd_req;
  logic [4:0] rd_index;
  logic [10:0] rd_bank_addr;
  logic rd_ack = 1'b0;
  logic [31:0] rd_data = '0;
  logic ev_dwell_done = 1'b0;
  logic ev_tracking = 1'b0;
  logic ev_overrun = 1'b0;
  logic ev_sample_lost = 1'b0;
  logic ev_record_lost = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  reset_sync u_core_reset (.clk(clk_core), .rst_n_in(rst_core_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  reset_sync u_bus_reset (.clk(clk_core), .rst_n_in(hresetn && rst_core_n), .test_mode(test_mode), .rst_n_out(bus_rst_core_n));

  ahb_regs dut (.*);

  always #10 hclk = !hclk;
  always #3.57 clk_core = !clk_core;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Core model: answers each read after a settable delay
  int reply_delay = 3;
  int read_requests = 0;
  int starts = 0;
  int stops = 0;
  rngcorr_pkg::cfg_t cfg_at_start;

  function automatic logic [31:0] core_value(input logic [4:0] index, input logic [10:0] address);
    return {8'hC0, 3'd0, index, 5'd0, address};
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      if (core_rst_n && rd_req) begin
        logic [4:0] index;
        logic [10:0] address;
        bit cut;
        index = rd_index;
        address = rd_bank_addr;
        read_requests++;
        cut = 1'b0;
        for (int i = 0; i < reply_delay; i++) begin
          @(posedge clk_core);
          if (!core_rst_n)
            cut = 1'b1;
        end
        if (!cut) begin
          #1;
          rd_ack = 1'b1;
          rd_data = core_value(index, address);
          @(posedge clk_core);
          #1;
          rd_ack = 1'b0;
          rd_data = '0;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n && cmd_start) begin
      starts++;
      cfg_at_start <= cfg;
    end
    if (core_rst_n && cmd_stop)
      stops++;
  end

  // AHB manager, one transfer at a time
  int last_waits;
  bit last_error_shape;
  int max_core_waits = 0;

  // An address phase; the caller holds it up to the edge that takes it
  task automatic address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // The bus goes idle while the last data phase takes its write data
  task automatic last_data_phase(input logic [31:0] data);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
  endtask

  // Waits out a data phase, at most 2000 edges. previous_error is HRESP in the cycle before the
  // last one, and error_seen tells whether HRESP was high in any wait cycle.
  task automatic wait_ready(output int waits, output bit previous_error, output bit error_seen);
    waits = 0;
    previous_error = 1'b0;
    error_seen = 1'b0;
    while (!ahb_hreadyout && waits < 2000) begin
      previous_error = ahb_hresp;
      if (ahb_hresp)
        error_seen = 1'b1;
      @(posedge hclk);
      #1;
      waits++;
    end
  endtask

  // A transfer's address phase after the next edge, held until HREADYOUT lets it be taken;
  // returns just after the edge that takes it, when the data phase begins
  task automatic first_address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
    @(posedge hclk);
    #1;
    address_phase(write, address, size);
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #1;
    end
    @(posedge hclk);
    #1;
  endtask

  // The last data phase's read data and response, its wait count and its ERROR shape
  task automatic end_transfer(input int waits, input bit previous_error, output logic [31:0] read_data,
                              output logic response);
    read_data = ahb_hrdata;
    response = ahb_hresp;
    last_waits = waits;
    last_error_shape = previous_error && ahb_hresp;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic response);
    int waits;
    bit first_error_cycle;
    bit previous_error;
    first_address_phase(write, address, size);
    last_data_phase(data);
    wait_ready(waits, previous_error, first_error_cycle);
    end_transfer(waits, previous_error, read_data, response);
    check(!first_error_cycle || previous_error, "ERROR first cycle is not the last wait cycle");
    check(waits < 2000, $sformatf("transfer to %h hangs", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic response;
    transfer(1'b0, address, '0, 3'd2, data, response);
    check(!response && data == value, $sformatf("%s: read %h resp %b, expected %h", what, data, response, value));
  endtask

  task automatic read_masked(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    logic response;
    transfer(1'b0, address, '0, 3'd2, data, response);
    check(!response && (data & mask) == (value & mask),
          $sformatf("%s: read %h resp %b, expected %h under %h", what, data, response, value, mask));
  endtask

  // The second address phase lies in the first data phase and is held there until HREADY
  logic first_response;
  bit first_error_shape;

  task automatic back_to_back(input bit write_first, input logic [11:0] address_first, input logic [31:0] data_first,
                              input bit write_second, input logic [11:0] address_second,
                              input logic [31:0] data_second, input logic [2:0] size_second,
                              output logic [31:0] read_data, output logic response);
    int waits;
    bit previous_error;
    bit error_seen;
    first_address_phase(write_first, address_first, 3'd2);
    ahb_hwdata = data_first;
    address_phase(write_second, address_second, size_second);
    wait_ready(waits, previous_error, error_seen);
    first_response = ahb_hresp;
    first_error_shape = previous_error && ahb_hresp && waits == 1;
    @(posedge hclk);
    #1;
    last_data_phase(data_second);
    ahb_hsize = 3'd2;
    wait_ready(waits, previous_error, error_seen);
    end_transfer(waits, previous_error, read_data, response);
    check(waits < 2000, $sformatf("transfer to %h hangs", address_second));
  endtask

  // A pipelined pair with ahb_irq, HREADYOUT and HRESP sampled after each edge. Edge 1 ends the
  // first address phase, and the second address phase is held until HREADYOUT is high.
  localparam int TRACE_EDGES = 8;
  logic [TRACE_EDGES-1:0] irq_after;
  logic [TRACE_EDGES-1:0] ready_after;
  logic [TRACE_EDGES-1:0] resp_after;
  int second_taken;

  task automatic traced_pair(input bit write_first, input logic [11:0] address_first, input logic [2:0] size_first,
                             input logic [31:0] data_first, input bit write_second, input logic [11:0] address_second,
                             input logic [31:0] data_second);
    bit ready_in_cycle;
    @(posedge hclk);
    #1;
    address_phase(write_first, address_first, size_first);
    irq_after = '0;
    ready_after = '0;
    resp_after = '0;
    second_taken = 0;
    for (int edge_index = 1; edge_index < TRACE_EDGES; edge_index++) begin
      ready_in_cycle = ahb_hreadyout;
      @(posedge hclk);
      #1;
      irq_after[edge_index] = ahb_irq;
      ready_after[edge_index] = ahb_hreadyout;
      resp_after[edge_index] = ahb_hresp;
      if (edge_index == 1) begin
        ahb_hwdata = data_first;
        address_phase(write_second, address_second, 3'd2);
      end else if (second_taken == 0 && ready_in_cycle) begin
        second_taken = edge_index;
        last_data_phase(data_second);
      end
    end
  endtask

  // ahb_irq low after edges first_low to rise - 1 and high from rise on, for one rise in that range
  function automatic bit rises_once(input logic [TRACE_EDGES-1:0] irq, input int first_low, input int last_rise);
    for (int rise = first_low + 1; rise <= last_rise; rise++) begin
      bit match;
      match = 1'b1;
      for (int edge_index = first_low; edge_index < TRACE_EDGES; edge_index++)
        if (irq[edge_index] != (edge_index >= rise)) match = 1'b0;
      if (match) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A write of 1 to CORE_RESET whose data phase ends `offset` edges after the edge that sets the
  // bit. irq_seen[i] is ahb_irq after the hclk edge i + 1 counted from the rise of rst_core_n.
  int core_reset_set_edge;

  task automatic core_reset_against_write(input int offset, output logic [TRACE_EDGES+3:0] irq_seen);
    int write_address_edge;
    rst_core_n = 1'b0;
    #500;
    @(posedge hclk);
    #1;
    rst_core_n = 1'b1;
    write_address_edge = core_reset_set_edge + offset - 1;
    irq_seen = '0;
    for (int edge_index = 0; edge_index < TRACE_EDGES + 4; edge_index++) begin
      if (edge_index == write_address_edge)
        address_phase(1'b1, 12'h020, 3'd2);
      else if (edge_index == write_address_edge + 1)
        last_data_phase(32'h20);
      @(posedge hclk);
      #1;
      irq_seen[edge_index] = ahb_irq;
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic response;
    transfer(1'b1, address, value, 3'd2, data, response);
    check(!response, $sformatf("write %h got ERROR", address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    logic response;
    transfer(write, address, 32'hFFFF_FFFF, size, data, response);
    check(response && last_error_shape, $sformatf("%s: no two-cycle ERROR", what));
  endtask

  // Events in clk_core
  task automatic pulse_event(input int which, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      #1;
      case (which)
        0: ev_dwell_done = 1'b1;
        1: ev_tracking = 1'b1;
        2: ev_overrun = 1'b1;
        3: ev_sample_lost = 1'b1;
        default: ev_record_lost = 1'b1;
      endcase
    end
    @(posedge clk_core);
    #1;
    {ev_dwell_done, ev_tracking, ev_overrun, ev_sample_lost, ev_record_lost} = '0;
  endtask

  localparam logic [31:0] ID_VALUE = {16'h524E, 8'h02, 8'(rngcorr_pkg::CORRELATORS)};

  logic [31:0] data;
  logic response;
  logic [11:0] reserved [10] = '{12'h02C, 12'h030, 12'h03C, 12'h06C, 12'h0FC, 12'h100, 12'h408, 12'h414, 12'h824,
                                 12'hFFC};
  int requests_before;
  int commands_cut = 0;
  int starts_before;
  int stops_before;
  string source;

  initial begin
    // Both resets released together: the core is seen to leave reset
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);

    // Reset values
    read_expect(12'h000, ID_VALUE, "ID");
    read_expect(12'h004, 32'h0, "CTRL reset");
    read_expect(12'h008, 32'h0, "COMMAND reads 0");
    read_expect(12'h00C, 32'h0, "CODE_OFFSET reset");
    read_expect(12'h010, 32'h1, "DWELL reset");
    read_expect(12'h014, 32'hFFFF_FFFF, "THRESHOLD reset");
    read_expect(12'h018, 32'h0040_0000, "NCO_RATE reset");
    read_expect(12'h01C, 32'h0A04_0408, "LOOP reset");
    read_expect(12'h020, 32'h20, "IRQ_STATUS after power-up has CORE_RESET");
    read_expect(12'h024, 32'h0, "IRQ_ENABLE reset");
    read_expect(12'h028, 32'h0, "BANK_ADDR reset");
    check(!ahb_irq, "irq after reset");
    write_ok(12'h020, 32'h7F);
    read_expect(12'h020, 32'h0, "IRQ_STATUS cleared");

    // Field masks and read-only
    write_ok(12'h000, 32'hFFFF_FFFF);
    read_expect(12'h000, ID_VALUE, "ID read-only");
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_expect(12'h004, 32'h3, "CTRL mask");
    write_ok(12'h00C, 32'hFFFF_FFFF);
    read_expect(12'h00C, 32'hF_FFFF, "CODE_OFFSET mask");
    write_ok(12'h010, 32'hFFFF_FFFF);
    read_expect(12'h010, 32'hFF, "DWELL mask");
    write_ok(12'h014, 32'h1234_5678);
    read_expect(12'h014, 32'h1234_5678, "THRESHOLD");
    write_ok(12'h018, 32'hFFFF_FFFF);
    read_expect(12'h018, 32'hFF_FFFF, "NCO_RATE mask");
    write_ok(12'h01C, 32'hFFFF_FFFF);
    read_expect(12'h01C, 32'h1F07_0F0F, "LOOP mask");
    write_ok(12'h024, 32'hFFFF_FFFF);
    read_expect(12'h024, 32'h7F, "IRQ_ENABLE mask");
    write_ok(12'h024, 32'h0);
    write_ok(12'h028, 32'hFFFF_FFFF);
    read_expect(12'h028, 32'h7FF, "BANK_ADDR mask");

    // Reserved addresses: ERROR with no wait state before it, and nothing written. 0x408, 0x414
    // and 0x824 match COMMAND, THRESHOLD and IRQ_ENABLE in their low bits.
    requests_before = read_requests;
    starts_before = starts;
    stops_before = stops;
    foreach (reserved[i]) begin
      expect_error(1'b1, reserved[i], 3'd2, $sformatf("reserved write %h", reserved[i]));
      check(last_waits == 1, $sformatf("reserved write %h: %0d cycles with HREADYOUT low, expected 1", reserved[i], last_waits));
      expect_error(1'b0, reserved[i], 3'd2, $sformatf("reserved read %h", reserved[i]));
      check(last_waits == 1, $sformatf("reserved read %h: %0d cycles with HREADYOUT low, expected 1", reserved[i], last_waits));
    end
    repeat (10) @(posedge hclk);
    check(read_requests == requests_before && starts == starts_before && stops == stops_before,
          "reserved transfer reached the core");
    read_expect(12'h000, ID_VALUE, "ID after reserved writes");
    read_expect(12'h004, 32'h3, "CTRL after reserved writes");
    read_expect(12'h00C, 32'hF_FFFF, "CODE_OFFSET after reserved writes");
    read_expect(12'h010, 32'hFF, "DWELL after reserved writes");
    read_expect(12'h014, 32'h1234_5678, "THRESHOLD after reserved writes");
    read_expect(12'h018, 32'hFF_FFFF, "NCO_RATE after reserved writes");
    read_expect(12'h01C, 32'h1F07_0F0F, "LOOP after reserved writes");
    read_expect(12'h020, 32'h40, "IRQ_STATUS after reserved transfers has BUS_ERROR");
    read_expect(12'h024, 32'h0, "IRQ_ENABLE after reserved writes");
    read_expect(12'h028, 32'h7FF, "BANK_ADDR after reserved writes");
    check(!ahb_irq, "irq with BUS_ERROR not enabled");
    write_ok(12'h020, 32'h40);
    read_expect(12'h020, 32'h0, "BUS_ERROR cleared");

    // IDLE and BUSY transfers to a reserved address: OKAY, no BUS_ERROR
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h100;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_htrans = 2'b01;
    ahb_hwrite = 1'b0;
    check(ahb_hreadyout && !ahb_hresp, "IDLE transfer to a reserved address not a zero-wait OKAY");
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check(ahb_hreadyout && !ahb_hresp, "BUSY transfer to a reserved address not a zero-wait OKAY");
    read_expect(12'h020, 32'h0, "IRQ_STATUS after IDLE and BUSY transfers to a reserved address");

    // A write followed at once by a read of the same register
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h014;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'hCAFE_F00D;
    ahb_haddr = 12'h014;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check(ahb_hreadyout && ahb_hrdata == 32'hCAFE_F00D, $sformatf("read after write gives %h", ahb_hrdata));

    // ERROR cases, with no effect
    write_ok(12'h004, 32'h0);
    expect_error(1'b1, 12'h004, 3'd0, "byte write");
    expect_error(1'b1, 12'h004, 3'd1, "halfword write");
    expect_error(1'b0, 12'h004, 3'd3, "doubleword read");
    expect_error(1'b1, 12'h006, 3'd2, "misaligned write");
    expect_error(1'b0, 12'h041, 3'd2, "misaligned core read");
    read_expect(12'h004, 32'h0, "CTRL after refused writes");
    requests_before = read_requests;
    starts_before = starts;
    stops_before = stops;
    expect_error(1'b1, 12'h008, 3'd0, "byte COMMAND");
    repeat (10) @(posedge hclk);
    check(starts == starts_before && stops == stops_before, "refused COMMAND reached the core");

    // BUS_ERROR from each bus-side source, with IRQ_ENABLE[6] clear and set
    for (int round = 0; round < 10; round++) begin
      bit enabled;
      enabled = round % 2 == 1;
      write_ok(12'h020, 32'h40);
      write_ok(12'h024, enabled ? 32'h40 : 32'h0);
      read_masked(12'h020, 32'h0, 32'h40, "BUS_ERROR clear before an ERROR");
      case (round / 2)
        0: begin
          source = "byte write";
          expect_error(1'b1, 12'h014, 3'd0, source);
        end
        1: begin
          source = "doubleword core read";
          expect_error(1'b0, 12'h040, 3'd3, source);
        end
        2: begin
          source = "misaligned read";
          expect_error(1'b0, 12'h01E, 3'd2, source);
        end
        3: begin
          source = "reserved read";
          expect_error(1'b0, 12'h06C, 3'd2, source);
        end
        default: begin
          source = "reserved write";
          expect_error(1'b1, 12'h0FC, 3'd2, source);
        end
      endcase
      read_masked(12'h020, 32'h40, 32'h40, $sformatf("BUS_ERROR after a %s", source));
      @(posedge hclk);
      #1;
      check(ahb_irq == enabled, $sformatf("irq %b after a %s with IRQ_ENABLE[6] %b", ahb_irq, source, enabled));
    end

    // Writing 0 to BUS_ERROR leaves it, writing 1 clears it and the interrupt
    write_ok(12'h020, 32'h3F);
    read_expect(12'h020, 32'h40, "BUS_ERROR after writing 0");
    check(ahb_irq, "irq after writing 0 to BUS_ERROR");
    write_ok(12'h020, 32'h40);
    read_expect(12'h020, 32'h0, "BUS_ERROR after writing 1");
    check(!ahb_irq, "irq after clearing BUS_ERROR");

    // A clearing write directly followed by a transfer that gets ERROR: the event wins
    for (int round = 0; round < 3; round++) begin
      logic [11:0] address;
      logic [2:0] size;
      address = (round == 0) ? 12'h02C : (round == 1) ? 12'hFFC : 12'h00C;
      size = (round == 2) ? 3'd1 : 3'd2;
      expect_error(1'b0, 12'h100, 3'd2, "reserved read before the clearing write");
      read_expect(12'h020, 32'h40, "BUS_ERROR before the clearing write");
      back_to_back(1'b1, 12'h020, 32'h40, round == 1, address, 32'hFFFF_FFFF, size, data, response);
      check(!first_response && response && last_error_shape,
            $sformatf("clearing write then ERROR at %h: responses %b %b", address, first_response, response));
      read_expect(12'h020, 32'h40, $sformatf("BUS_ERROR after a clearing write met an ERROR at %h", address));
      check(ahb_irq, "irq after a clearing write met an ERROR");
    end

    // The transfer right after an ERROR reads BUS_ERROR as 1, and a write of 1 there clears it
    write_ok(12'h020, 32'h40);
    back_to_back(1'b0, 12'h03C, 32'h0, 1'b0, 12'h020, 32'h0, 3'd2, data, response);
    check(first_response && first_error_shape && !response && data == 32'h40,
          $sformatf("IRQ_STATUS read right after an ERROR: responses %b %b, data %h", first_response, response, data));
    back_to_back(1'b0, 12'h03C, 32'h0, 1'b1, 12'h020, 32'h40, 3'd2, data, response);
    check(first_response && first_error_shape && !response, "ERROR then a clearing write: responses");
    read_expect(12'h020, 32'h0, "BUS_ERROR after a clearing write right after an ERROR");
    check(!ahb_irq, "irq after a clearing write right after an ERROR");
    write_ok(12'h024, 32'h0);

    // BUS_ERROR and a clearing write cannot fall in one cycle. A write lands at the end of its
    // zero-wait data phase, and BUS_ERROR is set within an ERROR response, whose two cycles
    // belong to another transfer. The nearest cases, one or two edges apart, are followed edge
    // by edge on ahb_irq with only IRQ_ENABLE[6] set.
    write_ok(12'h020, 32'h7F);
    write_ok(12'h024, 32'h40);

    traced_pair(1'b0, 12'h02C, 3'd2, 32'h0, 1'b0, 12'h000, 32'h0);
    check(ready_after[3:1] == 3'b110 && resp_after[3:1] == 3'b011 && second_taken == 3,
          $sformatf("ERROR alone: HREADYOUT %b HRESP %b after edges 1 to 3", ready_after[3:1], resp_after[3:1]));
    check(rises_once(irq_after, 1, 3),
          $sformatf("ERROR alone: ahb_irq %b after edges 7 to 1, expected set within the ERROR response",
                    irq_after[TRACE_EDGES-1:1]));
    $display("BUS_ERROR set at the end of ERROR cycle %0d", irq_after[2] ? 1 : 2);
    read_masked(12'h020, 32'h40, 32'h7F, "IRQ_STATUS after an ERROR with no write");

    traced_pair(1'b1, 12'h020, 3'd2, 32'h40, 1'b0, 12'h000, 32'h0);
    check(ready_after[2:1] == 2'b11 && resp_after[2:1] == 2'b00 && second_taken == 2,
          $sformatf("clearing write alone: HREADYOUT %b HRESP %b", ready_after[2:1], resp_after[2:1]));
    check(irq_after[TRACE_EDGES-1:1] == 7'b0000001,
          $sformatf("clearing write alone: ahb_irq %b after edges 7 to 1, expected clear at the end of the data phase",
                    irq_after[TRACE_EDGES-1:1]));
    read_masked(12'h020, 32'h0, 32'h7F, "IRQ_STATUS after a clearing write with no ERROR");

    for (int round = 0; round < 2; round++) begin
      logic [11:0] address;
      address = (round == 0) ? 12'h02C : 12'hFFC;
      expect_error(1'b0, 12'h100, 3'd2, "reserved read before the clearing write");
      traced_pair(1'b1, 12'h020, 3'd2, 32'h40, round == 1, address, 32'hFFFF_FFFF);
      check(ready_after[3:1] == 3'b101 && resp_after[3:1] == 3'b110,
            $sformatf("clearing write then ERROR at %h: HREADYOUT %b HRESP %b", address, ready_after[3:1], resp_after[3:1]));
      check(irq_after[1] && rises_once(irq_after, 2, 4),
            $sformatf("clearing write then ERROR at %h: ahb_irq %b after edges 7 to 1, expected clear, then set within the ERROR",
                      address, irq_after[TRACE_EDGES-1:1]));
      read_masked(12'h020, 32'h40, 32'h7F, $sformatf("IRQ_STATUS after a clearing write then ERROR at %h", address));
    end

    write_ok(12'h020, 32'h40);
    traced_pair(1'b0, 12'h03C, 3'd2, 32'h0, 1'b1, 12'h020, 32'h40);
    check(ready_after[4:1] == 4'b1110 && resp_after[4:1] == 4'b0011 && second_taken == 3,
          $sformatf("ERROR then a clearing write: HREADYOUT %b HRESP %b", ready_after[4:1], resp_after[4:1]));
    check(!irq_after[1] && irq_after[3] && irq_after[TRACE_EDGES-1:4] == '0,
          $sformatf("ERROR then a clearing write: ahb_irq %b after edges 7 to 1, expected set within the ERROR, clear after the write",
                    irq_after[TRACE_EDGES-1:1]));
    read_masked(12'h020, 32'h0, 32'h7F, "IRQ_STATUS after ERROR then a clearing write");

    // The same order where an event can meet the write: CORE_RESET, whose edge follows the rise
    // of rst_core_n by a fixed number of hclk edges. The first release finds that edge.
    begin
      logic [TRACE_EDGES+3:0] irq_seen;
      logic [TRACE_EDGES+3:0] from_set_edge;
      logic [TRACE_EDGES+3:0] edge_before_set;
      write_ok(12'h024, 32'h20);
      core_reset_set_edge = -1;
      core_reset_against_write(100, irq_seen);
      for (int edge_index = TRACE_EDGES + 3; edge_index >= 0; edge_index--) begin
        if (irq_seen[edge_index]) core_reset_set_edge = edge_index;
      end
      $display("CORE_RESET set at hclk edge %0d after rst_core_n rises", core_reset_set_edge + 1);
      from_set_edge = '1;
      from_set_edge = from_set_edge << core_reset_set_edge;
      check(core_reset_set_edge >= 2 && irq_seen == from_set_edge,
            $sformatf("core leaving reset: ahb_irq %b, expected one rise", irq_seen));

      core_reset_against_write(-1, irq_seen);
      edge_before_set = '0;
      edge_before_set[core_reset_set_edge - 1] = 1'b1;
      check(irq_seen == ~edge_before_set,
            $sformatf("clearing write one edge before CORE_RESET: ahb_irq %b, expected one low edge", irq_seen));
      read_masked(12'h020, 32'h20, 32'h7F, "CORE_RESET after a clearing write one edge before the event");

      core_reset_against_write(0, irq_seen);
      check(irq_seen == '1, $sformatf("clearing write in the edge of CORE_RESET: ahb_irq %b, expected no drop", irq_seen));
      read_masked(12'h020, 32'h20, 32'h7F, "CORE_RESET after a clearing write in the event's edge");

      core_reset_against_write(1, irq_seen);
      check(irq_seen == ~(from_set_edge << 1),
            $sformatf("clearing write one edge after CORE_RESET: ahb_irq %b, expected low after the write", irq_seen));
      read_masked(12'h020, 32'h0, 32'h7F, "CORE_RESET after a clearing write one edge after the event");
      write_ok(12'h024, 32'h0);
      repeat (6) @(posedge hclk);
    end

    // Core reads, every index
    reply_delay = 3;
    write_ok(12'h028, 32'd100);
    for (int index = 0; index <= 10; index++) begin
      read_expect(12'h040 + 12'(4 * index),
                  core_value(5'(index), (index == 6) ? 11'd100 : 11'd100 + ((index > 6) ? 11'd1 : 11'd0)),
                  $sformatf("core read %0d", index));
      if (last_waits > max_core_waits)
        max_core_waits = last_waits;
    end
    check(read_requests - requests_before == 11, "one request per core read");
    read_expect(12'h028, 32'd101, "BANK_ADDR after one BANK_DATA read");
    write_ok(12'h044, 32'hFFFF_FFFF);
    check(read_requests - requests_before == 11, "write to a read-only core register reached the core");

    // BANK_DATA wraps at 2048, and a BANK_ADDR write just before the read lands first
    write_ok(12'h028, 32'd2046);
    read_expect(12'h058, core_value(5'd6, 11'd2046), "BANK_DATA 2046");
    read_expect(12'h058, core_value(5'd6, 11'd2047), "BANK_DATA 2047");
    read_expect(12'h058, core_value(5'd6, 11'd0), "BANK_DATA wraps");
    read_expect(12'h028, 32'd1, "BANK_ADDR after the wrap");
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h028;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'd555;
    ahb_haddr = 12'h058;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #1;
    end
    check(ahb_hrdata == core_value(5'd6, 11'd555), $sformatf("BANK_DATA right after a BANK_ADDR write: %h", ahb_hrdata));

    // A slow reply (bank held by dumps)
    reply_delay = 200;
    read_expect(12'h058, core_value(5'd6, 11'd556), "slow BANK_DATA");
    check(last_waits > 70, "slow reply did not wait");
    reply_delay = 3;

    // Commands carry the configuration written before them
    write_ok(12'h004, 32'h3);
    write_ok(12'h00C, 32'hABCDE);
    write_ok(12'h010, 32'h7);
    write_ok(12'h014, 32'h1000);
    write_ok(12'h018, 32'h41_0000);
    write_ok(12'h01C, 32'h0502_0305);
    starts_before = starts;
    stops_before = stops;
    write_ok(12'h008, 32'h1);
    check(last_waits >= 2, "COMMAND did not wait for the core");
    repeat (4) @(posedge hclk);
    check(starts == starts_before + 1 && stops == stops_before, "START gives one cmd_start");
    check(cfg_at_start.continuous && cfg_at_start.auto_track && cfg_at_start.code_offset == 20'hABCDE
          && cfg_at_start.dwell == 8'd7 && cfg_at_start.threshold == 32'h1000
          && cfg_at_start.nco_rate == 24'h41_0000 && cfg_at_start.dll_shift == 4'd5
          && cfg_at_start.sym_shift == 4'd3 && cfg_at_start.sym_log2 == 3'd2
          && cfg_at_start.epoch_log2 == 5'd5, "configuration sent with START");
    write_ok(12'h00C, 32'h12345);
    repeat (10) @(posedge hclk);
    check(cfg.code_offset == 20'hABCDE, "configuration changed without a command");
    write_ok(12'h008, 32'h2);
    repeat (4) @(posedge hclk);
    check(starts == starts_before + 1 && stops == stops_before + 1, "STOP gives one cmd_stop");
    write_ok(12'h008, 32'h3);
    repeat (4) @(posedge hclk);
    check(starts == starts_before + 1 && stops == stops_before + 2, "START with STOP acts as STOP");
    write_ok(12'h008, 32'h0);
    repeat (4) @(posedge hclk);
    check(starts == starts_before + 1 && stops == stops_before + 2, "empty COMMAND gave a pulse");
    check(cfg.code_offset == 20'hABCDE, "configuration taken with a command that is not START");
    write_ok(12'h008, 32'h1);
    repeat (4) @(posedge hclk);
    check(starts == starts_before + 2, "second START gives one cmd_start");
    check(cfg.code_offset == 20'h12345, "configuration not taken with the next START");

    // Events set IRQ_STATUS, ahb_irq follows IRQ_ENABLE, write one to clear
    for (int which = 0; which < 5; which++) begin
      pulse_event(which, 1);
      repeat (6) @(posedge hclk);
      read_expect(12'h020, 32'(1 << which), $sformatf("event %0d", which));
      check(!ahb_irq, "irq while disabled");
      write_ok(12'h024, 32'(1 << which));
      repeat (2) @(posedge hclk);
      #1;
      check(ahb_irq, $sformatf("irq for event %0d", which));
      write_ok(12'h020, 32'(1 << which));
      repeat (2) @(posedge hclk);
      #1;
      check(!ahb_irq, $sformatf("irq after clearing event %0d", which));
      read_expect(12'h020, 32'h0, "IRQ_STATUS after clear");
    end
    pulse_event(4, 25);
    pulse_event(0, 1);
    pulse_event(2, 1);
    repeat (12) @(posedge hclk);
    read_expect(12'h020, 32'h15, "events close together");
    write_ok(12'h020, 32'h15);
    write_ok(12'h024, 32'h0);

    // Core reset falling in the address phase of a core read: ERROR, and nothing reaches the core
    begin
      int waits;
      requests_before = read_requests;
      @(posedge hclk);
      #1;
      rst_core_n = 1'b0;
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h04C;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      waits = 0;
      while (!ahb_hreadyout && waits < 100) begin
        @(posedge hclk);
        #1;
        waits++;
      end
      check(ahb_hresp && waits < 100, "core read with a core reset in its address phase not refused");
      #400;
      @(posedge hclk);
      #1;
      rst_core_n = 1'b1;
      repeat (8) @(posedge hclk);
      check(read_requests == requests_before, "core read with a core reset in its address phase reached the core");
      read_masked(12'h020, 32'h60, 32'h60, "IRQ_STATUS after a core read met a core reset in its address phase");
      write_ok(12'h020, 32'h60);
    end

    // Core reset in the middle of a read: ERROR, no hang, no false request after
    write_ok(12'h020, 32'h40);
    reply_delay = 400;
    fork
      begin
        transfer(1'b0, 12'h058, '0, 3'd2, data, response);
        check(response && last_error_shape, "read cut by a core reset ends in ERROR");
      end
      begin
        repeat (10) @(posedge hclk);
        #3;
        rst_core_n = 1'b0;
      end
    join
    reply_delay = 3;
    check(!ahb_irq, "irq during core reset with IRQ_ENABLE 0");
    read_expect(12'h020, 32'h40, "BUS_ERROR after a read cut by a core reset");
    write_ok(12'h024, 32'h40);
    repeat (2) @(posedge hclk);
    #1;
    check(ahb_irq, "irq after enabling BUS_ERROR");
    for (int round = 0; round < 4; round++) begin
      bit enabled;
      enabled = round % 2 == 1;
      write_ok(12'h020, 32'h40);
      write_ok(12'h024, enabled ? 32'h40 : 32'h0);
      read_expect(12'h020, 32'h0, "BUS_ERROR clear in core reset");
      if (round < 2) begin
        source = "core read in core reset";
        expect_error(1'b0, 12'h044, 3'd2, source);
      end else begin
        source = "COMMAND in core reset";
        expect_error(1'b1, 12'h008, 3'd2, source);
      end
      read_expect(12'h020, 32'h40, $sformatf("BUS_ERROR after a %s", source));
      @(posedge hclk);
      #1;
      check(ahb_irq == enabled, $sformatf("irq %b after a %s with IRQ_ENABLE[6] %b", ahb_irq, source, enabled));
    end
    write_ok(12'h020, 32'h40);
    write_ok(12'h024, 32'h0);
    read_expect(12'h004, 32'h3, "bus register in core reset");
    read_expect(12'h020, 32'h0, "no BUS_ERROR from a bus register in core reset");
    repeat (20) @(posedge hclk);
    requests_before = read_requests;
    starts_before = starts;
    stops_before = stops;

    // The first cycle after the core reset ends: ERROR
    @(posedge hclk);
    #1;
    rst_core_n = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h040;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #1;
    end
    check(ahb_hresp, "core read in the first cycle after core reset not refused");
    repeat (6) @(posedge hclk);
    check(read_requests == requests_before && starts == starts_before && stops == stops_before,
          "false request after core reset");
    read_expect(12'h04C, core_value(5'd3, 11'd557), "core read after core reset");
    read_expect(12'h020, 32'h60, "CORE_RESET after core reset, BUS_ERROR from the refused read");
    write_ok(12'h020, 32'h60);

    // Served from the sixth cycle after the core reset ends
    rst_core_n = 1'b0;
    repeat (25) @(posedge hclk);
    #1;
    rst_core_n = 1'b1;
    repeat (5) @(posedge hclk);
    read_expect(12'h040, core_value(5'd0, 11'd557), "core read in the sixth cycle after core reset");
    write_ok(12'h020, 32'h20);

    // Core reset in the middle of a command, at several points: ERROR unless taken
    for (int point = 0; point < 10; point++) begin
      stops_before = stops;
      fork
        begin
          transfer(1'b1, 12'h008, 32'h2, 3'd2, data, response);
          if (response)
            commands_cut++;
          check(response ? last_error_shape : (stops == stops_before + 1),
                $sformatf("core reset at command point %0d: OKAY without the command taken", point));
        end
        begin
          @(posedge hclk);
          #(real'(15 + 11 * point));
          rst_core_n = 1'b0;
        end
      join
      #400;
      @(posedge hclk);
      #1;
      rst_core_n = 1'b1;
      repeat (8) @(posedge hclk);
      stops_before = stops;
      requests_before = read_requests;
      read_masked(12'h020, response ? 32'h40 : 32'h0, 32'h40,
                  $sformatf("BUS_ERROR after a core reset at command point %0d, response %b", point, response));
      write_ok(12'h020, 32'h60);
      repeat (4) @(posedge hclk);
      check(stops == stops_before && read_requests == requests_before,
            $sformatf("core reset at command point %0d: false request", point));
      write_ok(12'h008, 32'h2);
      repeat (4) @(posedge hclk);
      check(stops == stops_before + 1, $sformatf("core reset at command point %0d: next command", point));
    end

    // Bus reset in the middle of a command or a read, at several points. The first one also
    // clears BUS_ERROR and its enable bit.
    expect_error(1'b0, 12'h800, 3'd2, "reserved read before the bus resets");
    write_ok(12'h024, 32'h40);
    repeat (2) @(posedge hclk);
    #1;
    check(ahb_irq, "irq before the bus resets");
    for (int point = 0; point < 12; point++) begin
      bit is_read;
      is_read = point % 2 == 1;
      reply_delay = 6;
      requests_before = read_requests;
      starts_before = starts;
      stops_before = stops;
      fork
        begin
          transfer(is_read ? 1'b0 : 1'b1, is_read ? 12'h040 : 12'h008, 32'h2, 3'd2, data, response);
        end
        begin
          repeat (1 + point / 2) @(posedge hclk);
          #(real'(1 + 3 * point));
          hresetn = 1'b0;
        end
      join_any
      disable fork;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      #150;
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
      repeat (20) @(posedge hclk);
      check(read_requests - requests_before <= 1 && stops - stops_before <= 1 && starts == starts_before,
            $sformatf("bus reset at point %0d: more than the dropped transfer reached the core", point));
      requests_before = read_requests;
      starts_before = starts;
      stops_before = stops;
      check(!ahb_irq, "irq after bus reset");
      read_expect(12'h004, 32'h0, "CTRL after bus reset");
      read_expect(12'h020, 32'h0, "no event from a bus reset");
      read_expect(12'h024, 32'h0, "IRQ_ENABLE after bus reset");
      read_expect(12'h048, core_value(5'd2, 11'd0), $sformatf("core read after bus reset at point %0d", point));
      write_ok(12'h008, 32'h2);
      repeat (4) @(posedge hclk);
      check(read_requests - requests_before == 1 && stops - stops_before == 1 && starts == starts_before,
            $sformatf("bus reset at point %0d: handshake not clean", point));
    end

    // A transfer in the first cycle after hresetn rises is served
    hresetn = 1'b0;
    #150;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h044;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #1;
    end
    check(!ahb_hresp && ahb_hrdata == core_value(5'd1, 11'd0), "core read in the first cycle after bus reset");
    read_expect(12'h014, 32'hFFFF_FFFF, "bus register in the second cycle after bus reset");

    // Both resets together, then a command
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    #400;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);
    starts_before = starts;
    write_ok(12'h008, 32'h1);
    repeat (4) @(posedge hclk);
    check(starts == starts_before + 1, "START after both resets");
    check(cfg.dwell == 8'd1 && cfg.nco_rate == 24'h40_0000, "reset configuration sent");

    $display("core reads waited up to %0d hclk cycles", max_core_waits);
    $display("%0d of 10 commands cut by a core reset ended in ERROR", commands_cut);
    check(commands_cut > 0 && commands_cut < 10, "core reset points did not give both outcomes");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ahb_regs_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ahb_regs_tb: watchdog");
  end

endmodule
