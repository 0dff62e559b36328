// AHB-Lite subordinate, bus registers and the bridge to clk_core.
//
// Bus registers sit in hclk and answer with no wait state. Core reads and
// commands cross as toggles with held data, and the transfer waits until the
// core side echoes the toggle. A core that is in reset, or enters it during
// the wait, ends the transfer in ERROR, as does a reserved address. Events
// come back as toggles.
//
// Register map revision 0x02: reserved addresses answer ERROR, and
// IRQ_STATUS[6] BUS_ERROR records every ERROR response.
//
// On the core side the configuration and the read registers load only on a
// command or a read, and sit behind clock gates opened by their load enables.
module ahb_regs (
  input  logic hclk,
  // The assertions sample the resets as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are served alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic ahb_irq,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic bus_rst_core_n,
  output logic cmd_start,
  output logic cmd_stop,
  output rngcorr_pkg::cfg_t cfg,
  output logic rd_req,
  output logic [4:0] rd_index,
  output logic [10:0] rd_bank_addr,
  input  logic rd_ack,
  input  logic [31:0] rd_data,
  input  logic ev_dwell_done,
  input  logic ev_tracking,
  input  logic ev_overrun,
  input  logic ev_sample_lost,
  input  logic ev_record_lost
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_CODE_OFFSET = 10'h003;
  localparam logic [9:0] WORD_DWELL = 10'h004;
  localparam logic [9:0] WORD_THRESHOLD = 10'h005;
  localparam logic [9:0] WORD_NCO_RATE = 10'h006;
  localparam logic [9:0] WORD_LOOP = 10'h007;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h008;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h009;
  localparam logic [9:0] WORD_BANK_ADDR = 10'h00A;
  localparam logic [9:0] WORD_CORE_FIRST = 10'h010;
  localparam logic [9:0] WORD_CORE_LAST = 10'h01A;

  localparam int EVENTS = 5;
  localparam int IRQS = 7;
  localparam logic [2:0] EVENT_HOLD = 3'd7;

  localparam rngcorr_pkg::cfg_t CFG_RESET = '{
    continuous: 1'b0,
    auto_track: 1'b0,
    code_offset: 20'd0,
    dwell: 8'd1,
    threshold: 32'hFFFF_FFFF,
    nco_rate: 24'h40_0000,
    dll_shift: 4'd8,
    sym_shift: 4'd4,
    sym_log2: 3'd4,
    epoch_log2: 5'd10
  };

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ERROR,
    BUS_READ_START,
    BUS_READ_WAIT,
    BUS_COMMAND_DATA,
    BUS_COMMAND_WAIT
  } bus_state_t;

  // Core-up indication in hclk
  logic core_released_n;
  logic core_up;
  logic core_up_previous;

  reset_sync u_core_release (
    .clk(hclk),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_released_n)
  );

  // One more flop turns the reset synchronizer's output into a level for the
  // state machine. It falls no later than the two-flop toggle synchronizers
  // see the core side clear, so a reset can never pass for an echo.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_up <= 1'b1;
      core_up_previous <= 1'b1;
    end else begin
      core_up <= core_released_n;
      core_up_previous <= core_up;
    end
  end

  // Bus registers
  rngcorr_pkg::cfg_t settings;
  logic [IRQS-1:0] irq_status;
  logic [IRQS-1:0] irq_enable;
  logic [10:0] bank_addr;

  rngcorr_pkg::cfg_t settings_next;
  logic [IRQS-1:0] irq_status_next;
  logic [IRQS-1:0] irq_enable_next;
  logic [10:0] bank_addr_next;

  // Bridge, hclk side
  bus_state_t bus_state;
  logic write_pending;
  logic [9:0] write_word;
  logic read_toggle;
  logic command_toggle;
  logic read_hold;
  logic command_hold;
  logic [4:0] read_index;
  logic [10:0] read_bank_addr;
  rngcorr_pkg::cfg_t command_settings;
  logic [1:0] command_bits;
  logic read_echo;
  logic command_echo;
  logic [EVENTS-1:0] event_sync;
  logic [EVENTS-1:0] event_seen;
  logic [IRQS-1:0] events;

  // Bridge, clk_core side
  logic bridge_rst_n;
  logic read_arrived;
  logic command_arrived;
  logic read_sync;
  logic command_sync;
  logic read_seen;
  logic command_seen;
  logic read_reply;
  logic command_reply;
  logic read_outstanding;
  logic read_wanted;
  logic [31:0] read_data;
  logic read_new;
  logic command_new;
  logic [EVENTS-1:0] event_in;
  logic [EVENTS-1:0] event_pending;
  logic [EVENTS-1:0] event_fire;
  logic [EVENTS-1:0] event_toggle;
  logic [2:0] event_hold [EVENTS];
  logic start_command;
  logic read_taken;
  logic read_load;
  logic core_in_reset;
  logic clk_config;
  logic clk_read;
  rngcorr_pkg::cfg_t cfg_next;
  logic [4:0] rd_index_next;
  logic [10:0] rd_bank_addr_next;
  logic [31:0] read_data_next;

  // Address phase decode
  logic accept;
  logic [9:0] word;
  logic bad_form;
  logic core_word;
  logic core_access;
  logic reserved_word;
  logic read_done;
  logic bank_read_done;

  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign word = ahb_haddr[11:2];
  assign bad_form = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
  assign core_word = (word >= WORD_CORE_FIRST) && (word <= WORD_CORE_LAST);
  assign core_access = core_word || (word == WORD_COMMAND);
  assign reserved_word = !((word <= WORD_BANK_ADDR) || core_word);
  assign read_done = (bus_state == BUS_READ_WAIT) && core_up && (read_echo == read_toggle);
  assign bank_read_done = read_done && (read_index == rngcorr_pkg::RD_BANK_DATA);

  // Register next values, with this cycle's write and events applied
  function automatic logic write_hits(input logic [9:0] target);
    return write_pending && (write_word == target);
  endfunction

  always_comb begin
    settings_next = settings;
    irq_enable_next = irq_enable;
    if (write_hits(WORD_CTRL)) begin
      settings_next.continuous = ahb_hwdata[0];
      settings_next.auto_track = ahb_hwdata[1];
    end
    if (write_hits(WORD_CODE_OFFSET))
      settings_next.code_offset = ahb_hwdata[19:0];
    if (write_hits(WORD_DWELL))
      settings_next.dwell = ahb_hwdata[7:0];
    if (write_hits(WORD_THRESHOLD))
      settings_next.threshold = ahb_hwdata;
    if (write_hits(WORD_NCO_RATE))
      settings_next.nco_rate = ahb_hwdata[23:0];
    if (write_hits(WORD_LOOP)) begin
      settings_next.dll_shift = ahb_hwdata[3:0];
      settings_next.sym_shift = ahb_hwdata[11:8];
      settings_next.sym_log2 = ahb_hwdata[18:16];
      settings_next.epoch_log2 = ahb_hwdata[28:24];
    end
    if (write_hits(WORD_IRQ_ENABLE))
      irq_enable_next = ahb_hwdata[IRQS-1:0];

    // An event in the cycle of a clearing write wins.
    irq_status_next = irq_status;
    if (write_hits(WORD_IRQ_STATUS))
      irq_status_next = irq_status_next & ~ahb_hwdata[IRQS-1:0];
    irq_status_next = irq_status_next | events;

    bank_addr_next = bank_addr;
    if (write_hits(WORD_BANK_ADDR))
      bank_addr_next = ahb_hwdata[10:0];
    else if (bank_read_done)
      bank_addr_next = bank_addr + 11'd1;
  end

  function automatic logic [31:0] bus_read_value(input logic [9:0] target);
    case (target)
      WORD_ID: return {rngcorr_pkg::ID_MAGIC, rngcorr_pkg::VERSION, 8'(rngcorr_pkg::CORRELATORS)};
      WORD_CTRL: return {30'd0, settings_next.auto_track, settings_next.continuous};
      WORD_CODE_OFFSET: return {12'd0, settings_next.code_offset};
      WORD_DWELL: return {24'd0, settings_next.dwell};
      WORD_THRESHOLD: return settings_next.threshold;
      WORD_NCO_RATE: return {8'd0, settings_next.nco_rate};
      WORD_LOOP: return {3'd0, settings_next.epoch_log2, 5'd0, settings_next.sym_log2,
                         4'd0, settings_next.sym_shift, 4'd0, settings_next.dll_shift};
      WORD_IRQ_STATUS: return {25'd0, irq_status_next};
      WORD_IRQ_ENABLE: return {25'd0, irq_enable_next};
      WORD_BANK_ADDR: return {21'd0, bank_addr_next};
      default: return 32'd0;
    endcase
  endfunction

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settings <= CFG_RESET;
      irq_status <= '0;
      irq_enable <= '0;
      bank_addr <= '0;
      ahb_irq <= 1'b0;
    end else begin
      settings <= settings_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      bank_addr <= bank_addr_next;
      ahb_irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Transfer state machine
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      write_pending <= 1'b0;
      write_word <= '0;
      read_index <= '0;
      read_toggle <= 1'b0;
      command_toggle <= 1'b0;
      read_hold <= 1'b0;
      command_hold <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      read_hold <= 1'b0;
      command_hold <= 1'b0;
      case (bus_state)
        BUS_IDLE, BUS_ERROR: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= bus_state == BUS_ERROR;
          ahb_hrdata <= '0;
          bus_state <= BUS_IDLE;
          if (bus_state == BUS_IDLE && accept) begin
            if (bad_form || (core_access && !core_up) || reserved_word) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              bus_state <= BUS_ERROR;
            end else if (ahb_hwrite && word == WORD_COMMAND) begin
              ahb_hreadyout <= 1'b0;
              bus_state <= BUS_COMMAND_DATA;
              command_hold <= 1'b1;
            end else if (ahb_hwrite) begin
              write_pending <= 1'b1;
              write_word <= word;
            end else if (core_word) begin
              ahb_hreadyout <= 1'b0;
              read_index <= 5'(word - WORD_CORE_FIRST);
              bus_state <= BUS_READ_START;
              read_hold <= 1'b1;
            end else begin
              ahb_hrdata <= bus_read_value(word);
            end
          end
        end

        // The read leaves one cycle after its address phase, so a BANK_ADDR
        // write just before it has landed.
        BUS_READ_START: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else begin
            read_toggle <= !read_toggle;
            bus_state <= BUS_READ_WAIT;
          end
        end

        BUS_READ_WAIT: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (read_done) begin
            ahb_hrdata <= read_data;
            ahb_hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end

        BUS_COMMAND_DATA: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else begin
            command_toggle <= !command_toggle;
            bus_state <= BUS_COMMAND_WAIT;
          end
        end

        BUS_COMMAND_WAIT: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (command_echo == command_toggle) begin
            ahb_hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end

        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase

      // The core side is in reset, so both toggles restart from 0.
      if (!core_up) begin
        read_toggle <= 1'b0;
        command_toggle <= 1'b0;
      end
    end
  end

  // Held data for the core, stable from the toggle until the echo. hresetn does
  // not clear it, so it loads on flags that are high exactly in BUS_READ_START
  // and BUS_COMMAND_DATA: a bus reset can only clear them, where a decode of
  // bus_state could pass through another state while the reset clears it.
  always_ff @(posedge hclk) begin
    if (read_hold)
      read_bank_addr <= bank_addr;
    if (command_hold) begin
      command_settings <= settings;
      command_bits <= ahb_hwdata[1:0];
    end
  end

  // Echoes and events into hclk
  sync_2ff #(.WIDTH(2)) u_echo_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d({command_reply, read_reply}),
    .q({command_echo, read_echo})
  );

  sync_2ff #(.WIDTH(EVENTS)) u_event_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(event_toggle),
    .q(event_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      event_seen <= '0;
    else
      event_seen <= event_sync;
  end

  // Toggles cleared by a core reset are not events. Every ERROR response
  // passes through BUS_ERROR, for one cycle.
  assign events = {bus_state == BUS_ERROR, core_up && !core_up_previous,
                   (event_sync ^ event_seen) & {EVENTS{core_up}}};

  // Core side of the bridge
  // The top clears it at once with rst_core_n and on a clk_core edge with
  // hresetn alone, so the registers that it feeds, which only the core reset
  // clears, see a bus reset at one edge. hresetn also clears the request
  // toggles in hclk, and a change of a toggle can pass the synchronizer an edge
  // ahead of the reset: the third flop keeps such a change from being decoded
  // before the clear.
  assign bridge_rst_n = bus_rst_core_n;

  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk(clk_core),
    .rst_n(bridge_rst_n),
    .d({command_toggle, read_toggle}),
    .q({command_arrived, read_arrived})
  );

  assign command_new = command_sync != command_seen;
  assign read_new = (read_sync != read_seen) && !read_outstanding;
  assign start_command = command_new && command_bits[0] && !command_bits[1];
  assign read_taken = rd_ack && read_wanted;

  always_ff @(posedge clk_core or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      command_sync <= 1'b0;
      read_sync <= 1'b0;
      command_seen <= 1'b0;
      command_reply <= 1'b0;
      read_seen <= 1'b0;
      read_reply <= 1'b0;
      read_wanted <= 1'b0;
    end else begin
      command_sync <= command_arrived;
      read_sync <= read_arrived;
      command_seen <= command_sync;
      command_reply <= command_sync;
      if (read_new) begin
        read_seen <= read_sync;
        read_wanted <= 1'b1;
      end else if (read_taken) begin
        read_reply <= read_seen;
        read_wanted <= 1'b0;
      end
    end
  end

  // Configuration and read registers
  // The configuration gate opens on every command, because the command bits
  // are bus-side data and must not reach a clock gate's enable. The gates also
  // pass edges during the core reset, so that a simulation that starts in
  // reset, with no reset edge, still loads CFG_RESET.
  assign read_load = read_new || read_taken;
  assign core_in_reset = !core_rst_n;

  clock_gate u_gate_config (.clk(clk_core), .enable(command_new || core_in_reset), .scan_en(scan_en), .gclk(clk_config));
  clock_gate u_gate_read (.clk(clk_core), .enable(read_load || core_in_reset), .scan_en(scan_en), .gclk(clk_read));

  always_comb begin
    cfg_next = start_command ? command_settings : cfg;
    rd_index_next = read_new ? read_index : rd_index;
    rd_bank_addr_next = read_new ? read_bank_addr : rd_bank_addr;
    read_data_next = read_taken ? rd_data : read_data;
  end

  // What reaches the core is reset by the core reset alone. A bus reset can
  // then never cut a pulse from its configuration or from read_outstanding,
  // and a read already issued is finished before the next one starts.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_outstanding <= 1'b0;
      rd_req <= 1'b0;
      cmd_start <= 1'b0;
      cmd_stop <= 1'b0;
    end else begin
      rd_req <= read_new;
      cmd_start <= start_command;
      cmd_stop <= command_new && command_bits[1];
      if (read_new)
        read_outstanding <= 1'b1;
      else if (rd_ack)
        read_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk_config or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg <= CFG_RESET;
    else
      cfg <= cfg_next;
  end

  always_ff @(posedge clk_read or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_index <= '0;
      rd_bank_addr <= '0;
    end else begin
      rd_index <= rd_index_next;
      rd_bank_addr <= rd_bank_addr_next;
    end
  end

  always_ff @(posedge clk_read) begin
    read_data <= read_data_next;
  end

  // Events into toggles, each level held for EVENT_HOLD + 1 core cycles
  assign event_in = {ev_record_lost, ev_sample_lost, ev_overrun, ev_tracking, ev_dwell_done};

  always_comb begin
    for (int i = 0; i < EVENTS; i++)
      event_fire[i] = (event_in[i] || event_pending[i]) && (event_hold[i] == 3'd0);
  end

  always_ff @(posedge clk_core or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      event_pending <= '0;
      event_toggle <= '0;
      for (int i = 0; i < EVENTS; i++)
        event_hold[i] <= '0;
    end else begin
      event_pending <= (event_pending | event_in) & ~event_fire;
      event_toggle <= event_toggle ^ event_fire;
      for (int i = 0; i < EVENTS; i++) begin
        if (event_fire[i])
          event_hold[i] <= EVENT_HOLD;
        else if (event_hold[i] != 3'd0)
          event_hold[i] <= event_hold[i] - 3'd1;
      end
    end
  end

  // A simulation from a random state runs before the first bus reset, so the
  // check waits for one.
  bit bus_reset_seen;

  initial bus_reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_reset_seen <= 1'b1;
    end
  end

  error_has_two_cycles : assert property (@(posedge hclk) disable iff (!hresetn || !bus_reset_seen)
    (bus_state == BUS_ERROR) |-> (ahb_hresp && !ahb_hreadyout));

  no_request_while_outstanding : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    rd_req |-> !$past(read_outstanding));

`ifndef SYNTHESIS
  // Closed gates
  // Each register is compared with the value that it would take on a free
  // clock whenever its gate's enable pin is low, so an enable that misses a
  // load fails here.
  config_gate_closed : assert property (@(posedge clk_core) disable iff (!core_rst_n || scan_en)
    !u_gate_config.enable |-> cfg_next === cfg)
    else $error("configuration changes behind its closed gate");

  read_gate_closed : assert property (@(posedge clk_core) disable iff (!core_rst_n || scan_en)
    !u_gate_read.enable |-> {rd_index_next, rd_bank_addr_next, read_data_next} === {rd_index, rd_bank_addr, read_data})
    else $error("read registers change behind their closed gate");
`endif

endmodule
