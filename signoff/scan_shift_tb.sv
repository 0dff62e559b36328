// Scan shift through every chain of a netlist, one clock at a time
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam real HALF_PERIOD = 20.0;
  localparam int EXTRA_BITS = 96;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;
  wire [31:0] ahb_hrdata;
  wire [63:0] res_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire res_valid;
  wire res_epoch;

  // Resets stay high: in test mode they act at their pins, and the shift must
  // not depend on them.
  rngcorr dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_smp(clk_smp),
    .rst_smp_n(1'b1),
    .smp_i(8'd0),
    .smp_q(8'd0),
    .smp_valid(1'b0),
    .hclk(hclk),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .res_ready(1'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_epoch(res_epoch),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int failures = 0;

  // Shifts the chains of one clock, with the other clocks held low, so that a
  // flop on the wrong clock breaks its chain. Chain i gets bit c of its pattern
  // before rising edge c and must show it at scan_out[i] after length[i] edges.
  task automatic shift(input string clock, input int first, input int last);
    int cycles = 0;
    bit pattern [CHAINS][$];
    int errors [CHAINS];
    for (int i = first; i <= last; i++) begin
      cycles = length[i] + EXTRA_BITS > cycles ? length[i] + EXTRA_BITS : cycles;
      errors[i] = 0;
    end
    for (int c = 0; c < cycles; c++) begin
      for (int i = first; i <= last; i++) begin
        if (c >= length[i] && length[i] + EXTRA_BITS > c && scan_out[i] !== pattern[i][c - length[i]])
          errors[i]++;
        pattern[i].push_back(1'($urandom));
        scan_in[i] = pattern[i][c];
      end
      #(HALF_PERIOD);
      case (clock)
        "clk_core": clk_core = 1'b1;
        "clk_smp": clk_smp = 1'b1;
        default: hclk = 1'b1;
      endcase
      #(HALF_PERIOD);
      {clk_core, clk_smp, hclk} = '0;
    end
    for (int i = first; i <= last; i++) begin
      $display("%s chain %0d on %s: %0d flops, %0d of %0d bits wrong", errors[i] ? "FAIL" : "ok  ",
               i, clock, length[i], errors[i], EXTRA_BITS);
      if (errors[i] != 0)
        failures++;
    end
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] <= 0) begin
        $display("FAIL no length for chain %0d", i);
        $fatal(1);
      end
    end
    #(HALF_PERIOD);
    shift("clk_core", 0, 7);
    shift("clk_smp", 8, 8);
    shift("hclk", 9, 9);
    if (failures != 0)
      $fatal(1, "scan shift: %0d chains failed", failures);
    $display("scan shift: every chain passed");
    $finish;
  end

endmodule
