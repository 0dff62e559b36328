--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -3,7 +3,11 @@
 // Bus registers sit in hclk and answer with no wait state. Core reads and
 // commands cross as toggles with held data, and the transfer waits until the
 // core side echoes the toggle. A core that is in reset, or enters it during
-// the wait, ends the transfer in ERROR. Events come back as toggles.
+// the wait, ends the transfer in ERROR, as does a reserved address. Events
+// come back as toggles.
+//
+// Register map revision 0x02: reserved addresses answer ERROR, and
+// IRQ_STATUS[6] BUS_ERROR records every ERROR response.
 module ahb_regs (
   input  logic hclk,
   // The assertions sample the resets as well.
@@ -61,6 +65,7 @@
   localparam logic [9:0] WORD_CORE_LAST = 10'h01A;
 
   localparam int EVENTS = 5;
+  localparam int IRQS = 7;
   localparam logic [2:0] EVENT_HOLD = 3'd7;
 
   localparam rngcorr_pkg::cfg_t CFG_RESET = '{
@@ -112,13 +117,13 @@
 
   // Bus registers
   rngcorr_pkg::cfg_t settings;
-  logic [5:0] irq_status;
-  logic [5:0] irq_enable;
+  logic [IRQS-1:0] irq_status;
+  logic [IRQS-1:0] irq_enable;
   logic [10:0] bank_addr;
 
   rngcorr_pkg::cfg_t settings_next;
-  logic [5:0] irq_status_next;
-  logic [5:0] irq_enable_next;
+  logic [IRQS-1:0] irq_status_next;
+  logic [IRQS-1:0] irq_enable_next;
   logic [10:0] bank_addr_next;
 
   // Bridge, hclk side
@@ -135,7 +140,7 @@
   logic command_echo;
   logic [EVENTS-1:0] event_sync;
   logic [EVENTS-1:0] event_seen;
-  logic [5:0] events;
+  logic [IRQS-1:0] events;
 
   // Bridge, clk_core side
   logic bridge_rst_n;
@@ -162,6 +167,7 @@
   logic bad_form;
   logic core_word;
   logic core_access;
+  logic reserved_word;
   logic read_done;
   logic bank_read_done;
 
@@ -170,6 +176,7 @@
   assign bad_form = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
   assign core_word = (word >= WORD_CORE_FIRST) && (word <= WORD_CORE_LAST);
   assign core_access = core_word || (word == WORD_COMMAND);
+  assign reserved_word = !((word <= WORD_BANK_ADDR) || core_word);
   assign read_done = (bus_state == BUS_READ_WAIT) && core_up && (read_echo == read_toggle);
   assign bank_read_done = read_done && (read_index == rngcorr_pkg::RD_BANK_DATA);
 
@@ -200,12 +207,12 @@
       settings_next.epoch_log2 = ahb_hwdata[28:24];
     end
     if (write_hits(WORD_IRQ_ENABLE))
-      irq_enable_next = ahb_hwdata[5:0];
+      irq_enable_next = ahb_hwdata[IRQS-1:0];
 
     // An event in the cycle of a clearing write wins.
     irq_status_next = irq_status;
     if (write_hits(WORD_IRQ_STATUS))
-      irq_status_next = irq_status_next & ~ahb_hwdata[5:0];
+      irq_status_next = irq_status_next & ~ahb_hwdata[IRQS-1:0];
     irq_status_next = irq_status_next | events;
 
     bank_addr_next = bank_addr;
@@ -225,8 +232,8 @@
       WORD_NCO_RATE: return {8'd0, settings_next.nco_rate};
       WORD_LOOP: return {3'd0, settings_next.epoch_log2, 5'd0, settings_next.sym_log2,
                          4'd0, settings_next.sym_shift, 4'd0, settings_next.dll_shift};
-      WORD_IRQ_STATUS: return {26'd0, irq_status_next};
-      WORD_IRQ_ENABLE: return {26'd0, irq_enable_next};
+      WORD_IRQ_STATUS: return {25'd0, irq_status_next};
+      WORD_IRQ_ENABLE: return {25'd0, irq_enable_next};
       WORD_BANK_ADDR: return {21'd0, bank_addr_next};
       default: return 32'd0;
     endcase
@@ -269,7 +276,7 @@
           ahb_hrdata <= '0;
           bus_state <= BUS_IDLE;
           if (bus_state == BUS_IDLE && accept) begin
-            if (bad_form || (core_access && !core_up)) begin
+            if (bad_form || (core_access && !core_up) || reserved_word) begin
               ahb_hreadyout <= 1'b0;
               ahb_hresp <= 1'b1;
               bus_state <= BUS_ERROR;
@@ -377,8 +384,10 @@
       event_seen <= event_sync;
   end
 
-  // Toggles cleared by a core reset are not events.
-  assign events = {core_up && !core_up_previous, (event_sync ^ event_seen) & {EVENTS{core_up}}};
+  // Toggles cleared by a core reset are not events. Every ERROR response
+  // passes through BUS_ERROR, for one cycle.
+  assign events = {bus_state == BUS_ERROR, core_up && !core_up_previous,
+                   (event_sync ^ event_seen) & {EVENTS{core_up}}};
 
   // Core side of the bridge
   // The top synchronizes hresetn and rst_core_n together into this one reset,
--- a/rtl/rngcorr_pkg.sv
+++ b/rtl/rngcorr_pkg.sv
@@ -18,7 +18,7 @@
   localparam int CODE_BITS = 18;
   localparam logic [CODE_BITS-1:0] CODE_LAST_CHIP = 18'h3FFFE;
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [15:0] ID_MAGIC = 16'h524E;
 
   // Core-side read registers, word index from 0x040
