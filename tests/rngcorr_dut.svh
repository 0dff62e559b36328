// The block's port signals at their values before reset, and the block itself

logic        clk_core = 1'b0;
logic        rst_core_n = 1'b0;
logic        clk_smp = 1'b0;
logic        rst_smp_n = 1'b0;
logic [7:0]  smp_i = '0;
logic [7:0]  smp_q = '0;
logic        smp_valid = 1'b0;
logic        hclk = 1'b0;
logic        hresetn = 1'b0;
logic        ahb_hsel = 1'b0;
logic [11:0] ahb_haddr = '0;
logic [1:0]  ahb_htrans = '0;
logic        ahb_hwrite = 1'b0;
logic [2:0]  ahb_hsize = 3'd2;
logic [31:0] ahb_hwdata = '0;
wire         ahb_hready;
logic [31:0] ahb_hrdata;
logic        ahb_hreadyout;
logic        ahb_hresp;
logic        ahb_irq;
logic        res_ready = 1'b1;
logic        res_valid;
logic [63:0] res_data;
logic        res_epoch;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic [9:0]  scan_in = '0;
logic [9:0]  scan_out;

// Single manager on the bus
assign ahb_hready = ahb_hreadyout;

rngcorr dut (
  .clk_core(clk_core),
  .rst_core_n(rst_core_n),
  .clk_smp(clk_smp),
  .rst_smp_n(rst_smp_n),
  .smp_i(smp_i),
  .smp_q(smp_q),
  .smp_valid(smp_valid),
  .hclk(hclk),
  .hresetn(hresetn),
  .ahb_hsel(ahb_hsel),
  .ahb_haddr(ahb_haddr),
  .ahb_htrans(ahb_htrans),
  .ahb_hwrite(ahb_hwrite),
  .ahb_hsize(ahb_hsize),
  .ahb_hwdata(ahb_hwdata),
  .ahb_hready(ahb_hready),
  .ahb_hrdata(ahb_hrdata),
  .ahb_hreadyout(ahb_hreadyout),
  .ahb_hresp(ahb_hresp),
  .ahb_irq(ahb_irq),
  .res_ready(res_ready),
  .res_valid(res_valid),
  .res_data(res_data),
  .res_epoch(res_epoch),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
