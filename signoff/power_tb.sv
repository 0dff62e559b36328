// Power runs of a netlist, one operating state a run, dumped over a window
`timescale 1ns / 1ps

module power_tb;

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_CODE_OFFSET = 12'h00C;
  localparam logic [11:0] A_DWELL = 12'h010;
  localparam logic [11:0] A_THRESHOLD = 12'h014;
  localparam logic [11:0] A_NCO_RATE = 12'h018;
  localparam logic [11:0] A_LOOP = 12'h01C;
  localparam logic [11:0] A_IRQ_STATUS = 12'h020;
  localparam logic [11:0] A_STATUS = 12'h040;
  localparam logic [11:0] A_STAT_REPLAYS = 12'h060;
  localparam logic [11:0] A_STAT_UPDATES = 12'h064;
  localparam logic [11:0] A_CORE_LAST = 12'h068;

  localparam int BLOCK = 256;
  localparam int REPLAYS_PER_BLOCK = 10;
  localparam int MAX_SAMPLES = 1 << 14;
  localparam int MAX_RECORDS = 256;
  localparam int GATES = 17;
  localparam int CHAINS = 10;
  localparam real SMP_PERIOD = 83.333;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int SHIFT_FILL = 1100;
  localparam int SHIFT_WINDOW = 2000;

  `include "rngcorr_dut.svh"

  // Regional gate enables and gated clocks
  wire [GATES-1:0] gate_enable = {
    dut.\u_gate_code.u_cell .GATE,
    dut.\u_gate_dump7.u_cell .GATE, dut.\u_gate_dump6.u_cell .GATE,
    dut.\u_gate_dump5.u_cell .GATE, dut.\u_gate_dump4.u_cell .GATE,
    dut.\u_gate_dump3.u_cell .GATE, dut.\u_gate_dump2.u_cell .GATE,
    dut.\u_gate_dump1.u_cell .GATE, dut.\u_gate_dump0.u_cell .GATE,
    dut.\u_gate_lane7.u_cell .GATE, dut.\u_gate_lane6.u_cell .GATE,
    dut.\u_gate_lane5.u_cell .GATE, dut.\u_gate_lane4.u_cell .GATE,
    dut.\u_gate_lane3.u_cell .GATE, dut.\u_gate_lane2.u_cell .GATE,
    dut.\u_gate_lane1.u_cell .GATE, dut.\u_gate_lane0.u_cell .GATE
  };
  wire [GATES-1:0] gated_clock = {
    dut.\u_gate_code.u_cell .GCLK,
    dut.\u_gate_dump7.u_cell .GCLK, dut.\u_gate_dump6.u_cell .GCLK,
    dut.\u_gate_dump5.u_cell .GCLK, dut.\u_gate_dump4.u_cell .GCLK,
    dut.\u_gate_dump3.u_cell .GCLK, dut.\u_gate_dump2.u_cell .GCLK,
    dut.\u_gate_dump1.u_cell .GCLK, dut.\u_gate_dump0.u_cell .GCLK,
    dut.\u_gate_lane7.u_cell .GCLK, dut.\u_gate_lane6.u_cell .GCLK,
    dut.\u_gate_lane5.u_cell .GCLK, dut.\u_gate_lane4.u_cell .GCLK,
    dut.\u_gate_lane3.u_cell .GCLK, dut.\u_gate_lane2.u_cell .GCLK,
    dut.\u_gate_lane1.u_cell .GCLK, dut.\u_gate_lane0.u_cell .GCLK
  };

  // Unit and group gate clocks
  localparam int UNIT_GATES = 30;
  localparam int G_REPLAY = 0;
  localparam int G_BAND = 1;
  localparam int G_RMW = 5;
  localparam int G_PEAK = 13;
  localparam int G_RESULT = 14;
  localparam int G_PLAN = 15;
  localparam int G_REPORT = 16;
  localparam int G_STATISTICS = 17;
  localparam int G_DUMP_SETUP = 18;
  localparam int G_SEARCH_READ = 19;
  localparam int G_REFERENCE = 20;
  localparam int G_ARM = 21;
  localparam int G_CAPTURE = 22;
  localparam int G_CHIPS = 23;
  localparam int G_SUMS = 24;
  localparam int G_SYMBOL = 25;
  localparam int G_ADVANCE = 26;
  localparam int G_NCO = 27;
  localparam int G_CONFIG = 28;
  localparam int G_BRIDGE_READ = 29;

  wire [UNIT_GATES-1:0] unit_clock;
  assign unit_clock[G_REPLAY] = dut.\u_gate_replay.u_cell .GCLK;
  assign unit_clock[G_BAND + 0] = dut.\u_gate_band0.u_cell .GCLK;
  assign unit_clock[G_BAND + 1] = dut.\u_gate_band1.u_cell .GCLK;
  assign unit_clock[G_BAND + 2] = dut.\u_gate_band2.u_cell .GCLK;
  assign unit_clock[G_BAND + 3] = dut.\u_gate_band3.u_cell .GCLK;
  assign unit_clock[G_RMW + 0] = dut.\u_gate_rmw0.u_cell .GCLK;
  assign unit_clock[G_RMW + 1] = dut.\u_gate_rmw1.u_cell .GCLK;
  assign unit_clock[G_RMW + 2] = dut.\u_gate_rmw2.u_cell .GCLK;
  assign unit_clock[G_RMW + 3] = dut.\u_gate_rmw3.u_cell .GCLK;
  assign unit_clock[G_RMW + 4] = dut.\u_gate_rmw4.u_cell .GCLK;
  assign unit_clock[G_RMW + 5] = dut.\u_gate_rmw5.u_cell .GCLK;
  assign unit_clock[G_RMW + 6] = dut.\u_gate_rmw6.u_cell .GCLK;
  assign unit_clock[G_RMW + 7] = dut.\u_gate_rmw7.u_cell .GCLK;
  assign unit_clock[G_PEAK] = dut.\u_gate_peak.u_cell .GCLK;
  assign unit_clock[G_RESULT] = dut.\u_gate_result.u_cell .GCLK;
  assign unit_clock[G_PLAN] = dut.\u_search_ctrl.u_gate_plan.u_cell .GCLK;
  assign unit_clock[G_REPORT] = dut.\u_search_ctrl.u_gate_report.u_cell .GCLK;
  assign unit_clock[G_STATISTICS] = dut.\u_search_ctrl.u_gate_statistics.u_cell .GCLK;
  assign unit_clock[G_DUMP_SETUP] = dut.\u_search_ctrl.u_gate_dump_setup.u_cell .GCLK;
  assign unit_clock[G_SEARCH_READ] = dut.\u_search_ctrl.u_gate_read.u_cell .GCLK;
  assign unit_clock[G_REFERENCE] = dut.\u_search_ctrl.u_gate_reference.u_cell .GCLK;
  assign unit_clock[G_ARM] = dut.\u_track_loop.u_gate_arm.u_cell .GCLK;
  assign unit_clock[G_CAPTURE] = dut.\u_track_loop.u_gate_capture.u_cell .GCLK;
  assign unit_clock[G_CHIPS] = dut.\u_track_loop.u_gate_chips.u_cell .GCLK;
  assign unit_clock[G_SUMS] = dut.\u_track_loop.u_gate_sums.u_cell .GCLK;
  assign unit_clock[G_SYMBOL] = dut.\u_track_loop.u_gate_symbol.u_cell .GCLK;
  assign unit_clock[G_ADVANCE] = dut.\u_track_loop.u_gate_advance.u_cell .GCLK;
  assign unit_clock[G_NCO] = dut.\u_track_loop.u_gate_nco.u_cell .GCLK;
  assign unit_clock[G_CONFIG] = dut.\u_ahb_regs.u_gate_config.u_cell .GCLK;
  assign unit_clock[G_BRIDGE_READ] = dut.\u_ahb_regs.u_gate_read.u_cell .GCLK;

  function automatic string gate_name(input int g);
    if (g < G_BAND)
      return "u_gate_replay";
    if (g < G_RMW)
      return $sformatf("u_gate_band%0d", g - G_BAND);
    if (g < G_PEAK)
      return $sformatf("u_gate_rmw%0d", g - G_RMW);
    case (g)
      G_PEAK: return "u_gate_peak";
      G_RESULT: return "u_gate_result";
      G_PLAN: return "u_search_ctrl.u_gate_plan";
      G_REPORT: return "u_search_ctrl.u_gate_report";
      G_STATISTICS: return "u_search_ctrl.u_gate_statistics";
      G_DUMP_SETUP: return "u_search_ctrl.u_gate_dump_setup";
      G_SEARCH_READ: return "u_search_ctrl.u_gate_read";
      G_REFERENCE: return "u_search_ctrl.u_gate_reference";
      G_ARM: return "u_track_loop.u_gate_arm";
      G_CAPTURE: return "u_track_loop.u_gate_capture";
      G_CHIPS: return "u_track_loop.u_gate_chips";
      G_SUMS: return "u_track_loop.u_gate_sums";
      G_SYMBOL: return "u_track_loop.u_gate_symbol";
      G_ADVANCE: return "u_track_loop.u_gate_advance";
      G_NCO: return "u_track_loop.u_gate_nco";
      G_CONFIG: return "u_ahb_regs.u_gate_config";
      default: return "u_ahb_regs.u_gate_read";
    endcase
  endfunction

  function automatic string regional_name(input int g);
    if (g < 8)
      return $sformatf("u_gate_lane%0d", g);
    if (g < 16)
      return $sformatf("u_gate_dump%0d", g - 8);
    return "u_gate_code";
  endfunction

  real core_period = 0.0;
  string state = "";
  string case_dir = "tests/cases/workload/";
  string vcd_file = "";
  int errors = 0;
  bit shift_clocks = 1'b0;

  // Case files
  logic [31:0] case_config[18];
  logic [15:0] case_samples[MAX_SAMPLES];
  logic [63:0] case_records[MAX_RECORDS];
  int case_ref;
  int case_count;
  int case_record_count;
  int case_blocks;

  // Window
  bit in_window = 1'b0;
  realtime window_begin;
  realtime window_end;
  int core_edges = 0;
  int gated_edges[GATES];
  bit enable_seen = 1'b0;
  int epoch_pulses = 0;
  int window_records = 0;
  int unit_edges[UNIT_GATES];
  int taken_at_open = 0;
  int window_samples = 0;
  int window_peaks = 0;
  int window_commands = 0;
  int window_reads = 0;
  int replays_across = 0;

  // Records whose result edges straddle the window's ends, and result edges with no record near
  bit window_closed = 1'b0;
  realtime last_record_at = -1.0e9;
  int records_before = 0;
  int records_after = 0;
  int stray_result_edges = 0;
  int result_wait[$];

  // Samples and records
  int offer_next = 0;
  int offer_end = 0;
  bit offer_random = 1'b0;
  int taken_count = 0;
  int smp_edges = 0;
  logic [63:0] got_records[$];

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s: %s", state, message);
  endtask

  // Clocks
  // clk_core's period differs between the grades, so the caller gives it
  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("FAIL power: no +core_period_ns=NS");
      $fatal(1);
    end
    #1.3;
    forever #((shift_clocks ? SHIFT_PERIOD : core_period) / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #((shift_clocks ? SHIFT_PERIOD : SMP_PERIOD) / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #0.7;
    forever #((shift_clocks ? SHIFT_PERIOD : HCLK_PERIOD) / 2.0) hclk = ~hclk;
  end

  // Sample port
  // The count follows the sample side, which takes nothing at the two edges after its reset.
  always @(posedge clk_smp) begin
    if (rst_smp_n && !shift_clocks) begin
      if (smp_edges >= 2 && smp_valid)
        taken_count++;
      smp_edges++;
    end
  end

  initial begin
    forever begin
      @(posedge clk_smp);
      #2;
      if (offer_next < offer_end) begin
        {smp_i, smp_q} = case_samples[offer_next];
        smp_valid = 1'b1;
        offer_next++;
      end else if (offer_random) begin
        {smp_i, smp_q} = 16'($urandom);
        smp_valid = 1'b1;
      end else begin
        smp_valid = 1'b0;
      end
    end
  end

  // Result port and gate monitors, sampled between edges
  always @(negedge clk_core) begin
    if (rst_core_n && !shift_clocks) begin
      if (res_valid && res_ready)
        got_records.push_back(res_data);
      if (res_epoch && in_window)
        epoch_pulses++;
      if (res_valid && in_window)
        window_records++;
    end
    if (in_window && gate_enable !== '0)
      enable_seen = 1'b1;
  end

  always @(posedge clk_core)
    if (in_window)
      core_edges++;

  for (genvar g = 0; g < GATES; g++) begin : gated
    always @(posedge gated_clock[g])
      if (in_window)
        gated_edges[g]++;
  end

  for (genvar g = 0; g < UNIT_GATES; g++) begin : unit_gated
    always @(posedge unit_clock[g])
      if (in_window)
        unit_edges[g]++;
  end

  // A record's result edges are the push 1.5 cycles before its res_valid cycle, the pop half a
  // cycle before it and the clear half a cycle after it. Any other result edge is a stray.
  always @(negedge clk_core) begin
    if (rst_core_n && !shift_clocks) begin
      if (res_valid === 1'b1) begin
        last_record_at = $realtime;
        result_wait.delete();
        if (in_window && res_data[63:62] == 2'b01)
          window_peaks++;
        if (window_closed && $realtime <= window_end + 1.5 * core_period)
          records_after++;
      end else begin
        foreach (result_wait[k])
          result_wait[k]--;
        while (result_wait.size() != 0 && result_wait[0] == 0) begin
          stray_result_edges++;
          void'(result_wait.pop_front());
        end
      end
    end
  end

  always @(posedge unit_clock[G_RESULT])
    if (in_window && !shift_clocks && $realtime - last_record_at > 0.75 * core_period)
      result_wait.push_back(2);

  // AHB-Lite manager, one transfer at a time
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waits;
    bit in_window_seen;
    in_window_seen = in_window;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1 || waits > 5000)
        break;
      waits++;
    end
    rdata = ahb_hrdata;
    // Commands and the reads of core registers that reach the core during the window
    in_window_seen |= in_window;
    if (in_window_seen && write && address == A_COMMAND)
      window_commands++;
    if (in_window_seen && !write && address >= A_STATUS && address <= A_CORE_LAST)
      window_reads++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("transfer to 0x%03h: HREADYOUT %b HRESP %b after %0d waits", address, ahb_hreadyout,
                     ahb_hresp, waits));
    @(posedge hclk);
    #1;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bus(1'b1, address, value, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    bus(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_state(input int expected, input string when);
    logic [31:0] value;
    read_reg(A_STATUS, value);
    if (value[1:0] !== 2'(expected))
      fail($sformatf("STATUS state %0d %s, expected %0d", value[1:0], when, expected));
  endtask

  task automatic wait_taken(input int count);
    wait (taken_count >= count);
  endtask

  // Dump from here on, and count what the checks need
  task automatic open_window();
    if (vcd_file == "") begin
      fail("no +vcd=FILE");
      $fatal(1);
    end
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    window_begin = $realtime;
    taken_at_open = taken_count;
    if (!shift_clocks && last_record_at + 0.5 * core_period >= window_begin)
      records_before = 1;
    in_window = 1'b1;
  endtask

  task automatic close_window();
    in_window = 1'b0;
    window_end = $realtime;
    window_closed = 1'b1;
    window_samples = taken_count - taken_at_open;
    $dumpflush;
    $display("POWER window %s %0d %0d ps, %0d clk_core edges at %.3f ns", state, longint'(window_begin * 1000.0),
             longint'(window_end * 1000.0), core_edges, shift_clocks ? SHIFT_PERIOD : core_period);
  endtask

  task automatic reset_all();
    test_mode = 1'b0;
    scan_en = 1'b0;
    #200;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #400;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    repeat (8) @(posedge hclk);
    #1;
  endtask

  task automatic load_case();
    $readmemh({case_dir, "config.hex"}, case_config);
    if (case_config[6] === 'x || case_config[7] === 'x || case_config[10] === 'x) begin
      fail($sformatf("no case in %s", case_dir));
      $fatal(1);
    end
    $readmemh({case_dir, "samples.hex"}, case_samples);
    $readmemh({case_dir, "records.hex"}, case_records);
    case_ref = int'(case_config[6]);
    case_count = case_ref + int'(case_config[7]);
    case_record_count = int'(case_config[8]);
    case_blocks = int'(case_config[10]);
    if (case_count > MAX_SAMPLES || case_record_count > MAX_RECORDS || case_config[13] != 2) begin
      fail($sformatf("case %s does not fit the power runs (%0d samples, %0d records, state %0d)", case_dir,
                     case_count, case_record_count, case_config[13]));
      $fatal(1);
    end
  endtask

  // The case's samples up to the reference, START, then the rest
  task automatic start_case();
    write_reg(A_CTRL, case_config[0]);
    write_reg(A_CODE_OFFSET, case_config[1]);
    write_reg(A_DWELL, case_config[2]);
    write_reg(A_THRESHOLD, case_config[3]);
    write_reg(A_NCO_RATE, case_config[4]);
    write_reg(A_LOOP, case_config[5]);
    write_reg(A_IRQ_STATUS, 32'h3F);
    offer_next = 0;
    offer_end = case_ref;
    wait_taken(case_ref);
    write_reg(A_COMMAND, 32'h1);
    repeat (16) @(posedge clk_smp);
    #1;
    offer_end = case_count;
  endtask

  // Records so far must be the case's, in order
  task automatic compare_records(input int least);
    if (got_records.size() < least)
      fail($sformatf("%0d records taken, at least %0d expected", got_records.size(), least));
    foreach (got_records[k]) begin
      if (k >= case_record_count)
        fail($sformatf("record %0d %016h beyond the case's %0d", k, got_records[k], case_record_count));
      else if (got_records[k] !== case_records[k])
        fail($sformatf("record %0d is %016h, the case has %016h", k, got_records[k], case_records[k]));
    end
  endtask

  // First searched block, whose first sample is the reference or later
  function automatic int first_block_count();
    return case_ref + (BLOCK - case_ref % BLOCK) % BLOCK;
  endfunction

  // Search, with the replays of the last two whole blocks before the dwell's final one in the window
  task automatic run_search();
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    int begin_count;
    begin_count = first_block_count() + BLOCK * (case_blocks - 2);
    start_case();
    wait_taken(begin_count - 8);
    expect_state(1, "before the window");
    read_reg(A_STAT_REPLAYS, replays_before);
    read_reg(A_STAT_UPDATES, updates_before);
    wait_taken(begin_count);
    open_window();
    wait_taken(begin_count + 2 * BLOCK);
    close_window();
    expect_state(1, "after the window");
    read_reg(A_STAT_REPLAYS, replays_after);
    read_reg(A_STAT_UPDATES, updates_after);
    if (replays_after - replays_before < 2 * REPLAYS_PER_BLOCK - 1)
      fail($sformatf("%0d replays across the window, at least %0d expected", replays_after - replays_before,
                     2 * REPLAYS_PER_BLOCK - 1));
    if (updates_after == updates_before)
      fail("no accumulator update across the window");
    for (int g = 0; g < GATES; g++)
      if (gated_edges[g] == 0)
        fail($sformatf("regional gate %0d passed no edge in the window", g));
    if (window_records != 0)
      fail("a result record in the search window");
    // The dwell's peak follows the window
    wait (got_records.size() >= 1 || $realtime > window_end + 2.0 * BLOCK * SMP_PERIOD);
    compare_records(1);
    replays_across = replays_after - replays_before;
    check_gates();
    $display("search: %0d replays, %0d updates in the window; peak record %016h", replays_after - replays_before,
             updates_after - updates_before, got_records.size() ? got_records[0] : 64'h0);
  endtask

  // Tracking from one block after the hand-over, with the gates closed or held open
  task automatic run_track(input bit held_open);
    int begin_count;
    int expected_epochs;
    logic [31:0] status;
    begin_count = first_block_count() + BLOCK * (case_blocks + 3);
    if (begin_count + 2 * BLOCK + 64 > case_count) begin
      fail($sformatf("case ends at %0d samples, the tracking window needs %0d", case_count,
                     begin_count + 2 * BLOCK + 64));
      $fatal(1);
    end
    expected_epochs = 0;
    for (int k = 0; k < case_record_count; k++)
      if (case_records[k][63:62] == 2'b10 && int'(case_records[k][31:0]) >= begin_count - case_ref &&
          int'(case_records[k][31:0]) < begin_count + 2 * BLOCK - case_ref)
        expected_epochs++;
    start_case();
    wait_taken(begin_count - 12);
    expect_state(2, "before the window");
    read_reg(A_IRQ_STATUS, status);
    if (!status[1])
      fail("IRQ_STATUS TRACKING not set");
    // Forced only for this measurement, since no function of the block holds every gate open
    if (held_open) begin
      force dut.\u_gate_code.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump0.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump1.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump2.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump3.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump4.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump5.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump6.u_cell .GATE = 1'b1;
      force dut.\u_gate_dump7.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane0.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane1.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane2.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane3.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane4.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane5.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane6.u_cell .GATE = 1'b1;
      force dut.\u_gate_lane7.u_cell .GATE = 1'b1;
    end
    wait_taken(begin_count);
    open_window();
    wait_taken(begin_count + 2 * BLOCK);
    close_window();
    expect_state(2, "after the window");
    // Epochs near the window's end are taken a few cycles after it
    repeat (6) @(posedge clk_smp);
    if (epoch_pulses < expected_epochs - 1 || epoch_pulses > expected_epochs + 1)
      fail($sformatf("%0d res_epoch pulses in the window, the case has %0d epochs there", epoch_pulses,
                     expected_epochs));
    if (expected_epochs < 2)
      fail($sformatf("only %0d epochs of the case fall in the window", expected_epochs));
    compare_records(2);
    for (int g = 0; g < GATES; g++) begin
      if (held_open && gated_edges[g] != core_edges)
        fail($sformatf("regional gate %0d held open passed %0d of %0d edges", g, gated_edges[g], core_edges));
      if (!held_open && gated_edges[g] != 0)
        fail($sformatf("regional gate %0d passed %0d edges in tracking", g, gated_edges[g]));
    end
    if (!held_open && enable_seen)
      fail("a regional gate enable was high in tracking");
    check_gates();
    $display("%s: %0d epochs in the window (case %0d), %0d records so far", state, epoch_pulses, expected_epochs,
             got_records.size());
  endtask

  // Idle after reset, with samples streaming in and nothing started
  task automatic run_idle();
    offer_random = 1'b1;
    wait_taken(2 * BLOCK - 8);
    expect_state(0, "before the window");
    wait_taken(2 * BLOCK);
    open_window();
    wait_taken(4 * BLOCK);
    close_window();
    expect_state(0, "after the window");
    if (epoch_pulses != 0 || window_records != 0 || got_records.size() != 0)
      fail("result port active while idle");
    if (enable_seen)
      fail("a regional gate enable was high while idle");
    for (int g = 0; g < GATES; g++)
      if (gated_edges[g] != 0)
        fail($sformatf("regional gate %0d passed %0d edges while idle", g, gated_edges[g]));
    check_gates();
  endtask

  // Edges of every gate in the window against what its events allow
  task automatic check_gates();
    int low[UNIT_GATES];
    int high[UNIT_GATES];
    int regional_low;
    int regional_high;
    bit tracking;
    int blocks;
    int sym_log2;
    int epoch_log2;
    int chips;
    int outside;
    tracking = state == "track" || state == "track_open";
    blocks = window_samples / BLOCK + 1;
    for (int g = 0; g < UNIT_GATES; g++) begin
      low[g] = 0;
      high[g] = 0;
    end

    if (state == "shift") begin
      for (int g = 0; g < UNIT_GATES; g++) begin
        low[g] = core_edges;
        high[g] = core_edges;
      end
    end else begin
      // Replay, band, dump_rmw and peak gates open for replays, dumps and bank reads alone
      if (state == "search")
        for (int g = G_REPLAY; g <= G_PEAK; g++) begin
          low[g] = 1;
          high[g] = core_edges;
        end

      // Forcing a dump gate's enable pin forces its retiming flop's net, from which the peak gate
      // also opens, so the peak gate passes every edge while the regional gates are held open
      if (state == "track_open") begin
        low[G_PEAK] = core_edges;
        high[G_PEAK] = core_edges;
      end

      // Push, pop and clear of each record
      high[G_RESULT] = 3 * window_records + records_before + 2 * records_after;

      // Replay plan: completion of each replay (a back-to-back issue shares its cycle), first
      // issue, acceptance and prefill of each block, and a command's end. Statistics: a count for
      // each replay, a first issue and a longest-block update for each block, and a command's
      // clear. Dump set-up: one for each replay's dump.
      if (state == "search") begin
        low[G_PLAN] = 1;
        high[G_PLAN] = replays_across + 3 * blocks + window_commands;
        low[G_STATISTICS] = 1;
        high[G_STATISTICS] = replays_across + 2 * blocks + window_commands;
        low[G_DUMP_SETUP] = 1;
        high[G_DUMP_SETUP] = replays_across;
      end else begin
        high[G_PLAN] = window_commands;
        high[G_STATISTICS] = window_commands;
      end

      // One report for each peak record, a request and an answer for each core register read,
      // and one configuration load for each command
      high[G_REPORT] = window_peaks;
      high[G_SEARCH_READ] = 2 * window_reads;
      high[G_BRIDGE_READ] = 2 * window_reads;
      high[G_CONFIG] = window_commands;

      // stream_ref lasts one cycle, at a START's reference sample
      high[G_REFERENCE] = window_commands;

      // Every sample enters the core with one stream_valid cycle, and the crossing's latency
      // moves the count by one at most
      low[G_CAPTURE] = window_samples - 1;
      high[G_CAPTURE] = window_samples + 1;

      // The arm sequence follows the hand-over, which lies outside every window
      high[G_ARM] = 0;

      if (tracking) begin
        // Stages 1, 2 and 6 take each sample once, stages 4 and 5 make two advance edges
        low[G_CHIPS] = window_samples - 1;
        high[G_CHIPS] = window_samples + 1;
        low[G_SUMS] = window_samples - 1;
        high[G_SUMS] = window_samples + 1;
        low[G_NCO] = window_samples - 1;
        high[G_NCO] = window_samples + 1;
        low[G_ADVANCE] = 2 * (window_samples - 1);
        high[G_ADVANCE] = 2 * (window_samples + 1);

        // Two symbol edges for each closed symbol. The NCO moves at most one chip a sample, and
        // fewer than 2^epoch_log2 chips lie between epochs, give or take a sample at either end.
        sym_log2 = int'(case_config[5][18:16]);
        epoch_log2 = int'(case_config[5][28:24]);
        sym_log2 = sym_log2 < 2 ? 2 : sym_log2;
        epoch_log2 = epoch_log2 < 4 ? 4 : (epoch_log2 > 17 ? 17 : epoch_log2);
        chips = (epoch_pulses + 1) << epoch_log2;
        chips = (chips < window_samples ? chips : window_samples) + 1;
        high[G_SYMBOL] = 2 * ((chips >> sym_log2) + 1);
      end
    end

    case (state)
      "search": begin
        regional_low = 1;
        regional_high = core_edges;
      end
      "track_open", "shift": begin
        regional_low = core_edges;
        regional_high = core_edges;
      end
      default: begin
        regional_low = 0;
        regional_high = 0;
      end
    endcase
    for (int g = 0; g < GATES; g++)
      $display("GATE %s %6d %14s  %s", state, gated_edges[g], $sformatf("%0d..%0d", regional_low, regional_high),
               regional_name(g));
    outside = 0;
    for (int g = 0; g < UNIT_GATES; g++) begin
      $display("GATE %s %6d %14s  %s", state, unit_edges[g], $sformatf("%0d..%0d", low[g], high[g]), gate_name(g));
      if (unit_edges[g] < low[g] || unit_edges[g] > high[g]) begin
        outside++;
        fail($sformatf("%s passed %0d edges, %0d to %0d allowed", gate_name(g), unit_edges[g], low[g], high[g]));
      end
    end
    if (stray_result_edges != 0)
      fail($sformatf("%0d result gate edges with no record near them", stray_result_edges));
    $display("gates %s: %0d unit and group gates counted, %0d outside their bounds, %0d stray result edges", state,
             UNIT_GATES, outside, stray_result_edges);
  endtask

  // Scan shift on all three clocks at once, each chain carrying scan_in to scan_out
  task automatic run_shift();
    int length[CHAINS];
    bit pattern[CHAINS][$];
    int wrong[CHAINS];
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] <= 0 || length[i] >= SHIFT_FILL) begin
        fail($sformatf("no usable length for chain %0d", i));
        $fatal(1);
      end
      wrong[i] = 0;
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    hresetn = 1'b1;
    shift_clocks = 1'b1;
    for (int c = 0; c < SHIFT_FILL + SHIFT_WINDOW; c++) begin
      @(negedge clk_core);
      if (c == SHIFT_FILL)
        open_window();
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= SHIFT_FILL && scan_out[i] !== pattern[i][c - length[i]])
          wrong[i]++;
        pattern[i].push_back(1'($urandom));
        scan_in[i] = pattern[i][c];
      end
    end
    @(negedge clk_core);
    close_window();
    for (int i = 0; i < CHAINS; i++)
      if (wrong[i] != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong at scan_out", i, wrong[i], SHIFT_WINDOW));
    for (int g = 0; g < GATES; g++)
      if (gated_edges[g] != core_edges)
        fail($sformatf("regional gate %0d passed %0d of %0d shift edges", g, gated_edges[g], core_edges));
    check_gates();
  endtask

  initial begin
    for (int g = 0; g < GATES; g++)
      gated_edges[g] = 0;
    for (int g = 0; g < UNIT_GATES; g++)
      unit_edges[g] = 0;
    // Test hook: the symbol gate's enable tied high, which the gate checks must catch in every
    // state but shift
    if ($test$plusargs("symbol_gate_high"))
      force dut.\u_track_loop.u_gate_symbol.u_cell .GATE = 1'b1;
    void'($value$plusargs("state=%s", state));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("vcd=%s", vcd_file));
    case (state)
      "search": begin
        load_case();
        reset_all();
        run_search();
      end
      "track": begin
        load_case();
        reset_all();
        run_track(1'b0);
      end
      "track_open": begin
        load_case();
        reset_all();
        run_track(1'b1);
      end
      "idle": begin
        reset_all();
        run_idle();
      end
      "shift":
        run_shift();
      default: begin
        fail($sformatf("unknown state '%s'", state));
        $fatal(1);
      end
    endcase
    if (errors != 0)
      $fatal(1, "power run %s: %0d checks failed", state, errors);
    $display("power run %s: in its state", state);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("no end within 2 ms");
    $fatal(1);
  end

endmodule
