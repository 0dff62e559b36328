// Clocks, bus manager and check counts of the whole-block unit benches, included in the bench
// module after its CORE_PERIOD_NS

`include "rngcorr_dut.svh"

// Clocks
real core_half = CORE_PERIOD_NS / 2.0;

initial begin
  real period;
  if ($value$plusargs("period_ns=%f", period))
    core_half = period / 2.0;
end

always #(core_half) clk_core = !clk_core;
always #41.6665 clk_smp = !clk_smp;

// hclk can be held low once, to place its next rising edge against clk_core
real hclk_stretch = 0.0;

always begin
  #10 hclk = 1'b1;
  #10 hclk = 1'b0;
  if (hclk_stretch > 0.0) begin
    #(hclk_stretch);
    hclk_stretch = 0.0;
  end
end

// Checks
int passed = 0;
int failed = 0;
int failures_shown = 1000000;

task automatic check(input bit ok, input string what);
  if (ok) begin
    passed++;
  end else begin
    failed++;
    if (failed <= failures_shown) $display("FAIL %0t %s", $time, what);
  end
endtask

// Bus manager
int bus_timeout = 4000;
bit check_responses = 1'b1;

task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                   output logic [31:0] rdata, output bit error);
  int waited;
  @(posedge hclk);
  ahb_hsel <= 1'b1;
  ahb_haddr <= address;
  ahb_htrans <= 2'b10;
  ahb_hwrite <= write;
  ahb_hsize <= 3'd2;
  @(posedge hclk);
  ahb_hsel <= 1'b0;
  ahb_htrans <= 2'b00;
  ahb_hwdata <= wdata;
  waited = 0;
  error = 1'b0;
  do begin
    @(posedge hclk);
    waited++;
    if (ahb_hresp)
      error = 1'b1;
  end while (!ahb_hreadyout && waited < bus_timeout);
  check(waited < bus_timeout, $sformatf("transfer to %h completes", address));
  rdata = ahb_hrdata;
endtask

task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
  logic [31:0] unused;
  bit error;
  bus(1'b1, address, value, unused, error);
  if (check_responses)
    check(!error, $sformatf("write to %h gets OKAY", address));
endtask

task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
  bit error;
  bus(1'b0, address, 32'd0, value, error);
  if (check_responses)
    check(!error, $sformatf("read of %h gets OKAY", address));
endtask
