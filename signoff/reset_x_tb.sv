// No control output is unknown once the resets have acted
`timescale 1ns / 1ps

module reset_x_tb;

  localparam time RESET_LOW = 1000ns;
  localparam time RESET_ACTS = 400ns;
  localparam int CORE_CYCLES = 3000;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic hresetn = 1'b1;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic smp_valid = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic res_ready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire res_valid;
  wire [63:0] res_data;
  wire res_epoch;
  wire [9:0] scan_out;

  rngcorr dut (
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .*
  );

  // Clocks start once the resets are low, since the RTL's assertions hold only from reset on
  bit clocks_on = 1'b0;
  always #3.57 clk_core = clocks_on & !clk_core;
  always #41.6665 clk_smp = clocks_on & !clk_smp;
  always #10 hclk = clocks_on & !hclk;

  // Known samples, and a sink that stalls now and then
  always @(posedge clk_smp) begin
    smp_valid <= 1'b1;
    smp_i <= 8'($urandom);
    smp_q <= 8'($urandom);
  end
  always @(posedge clk_core)
    res_ready <= ($urandom_range(0, 3) != 0);

  // Output monitor
  wire [14:0] controls = {ahb_hreadyout, ahb_hresp, ahb_irq, res_valid, res_epoch, scan_out};
  string names [15] = '{"ahb_hreadyout", "ahb_hresp", "ahb_irq", "res_valid", "res_epoch",
                        "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]",
                        "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  bit checking = 1'b0;
  int unknown [15];
  int changes = 0;

  always @(controls or checking) begin
    if (checking) begin
      changes++;
      for (int i = 0; i < 15; i++) begin
        if ($isunknown(controls[14 - i])) begin
          if (unknown[i] == 0)
            $display("FAIL %0t: %s is %b", $time, names[i], controls[14 - i]);
          unknown[i]++;
        end
      end
    end
  end

  task automatic bus(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  endtask

  // The resets fall after time 0, so that the registers see the edge
  int failed = 0;

  initial begin
    #10ns;
    {rst_core_n, rst_smp_n, hresetn} = '0;
    #10ns;
    clocks_on = 1'b1;
    #(RESET_ACTS);
    checking = 1'b1;
    #(RESET_LOW - RESET_ACTS);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;

    // Interrupts on, a search started, the ID read back
    bus(1'b1, 12'h024, 32'h3F);
    bus(1'b0, 12'h000, 32'h0);
    bus(1'b1, 12'h008, 32'h1);
    repeat (CORE_CYCLES) @(posedge clk_core);

    for (int i = 0; i < 15; i++) begin
      if (unknown[i] != 0) begin
        $display("FAIL %s unknown at %0d of %0d changes", names[i], unknown[i], changes);
        failed++;
      end
    end
    if (failed != 0)
      $fatal(1, "reset X check: %0d outputs unknown after reset", failed);
    $display("reset X check: %0d control outputs known over %0d changes and %0d clk_core cycles",
             15, changes, CORE_CYCLES);
    $finish;
  end

endmodule
