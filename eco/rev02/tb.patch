--- a/tb/rngcorr_tb.sv
+++ b/tb/rngcorr_tb.sv
@@ -36,6 +36,7 @@
   localparam int IRQ_SAMPLE_LOST = 3;
   localparam int IRQ_RECORD_LOST = 4;
   localparam int IRQ_CORE_RESET = 5;
+  localparam logic [31:0] IRQ_ALL = 32'h7F;
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_ERROR = 1;
@@ -185,6 +186,7 @@
   int bus_reset_count = 0;
   bit mon_pending = 1'b0;
   bit mon_error_first = 1'b0;
+  int last_waits = 0;
 
   // Result port
   int ready_mode = 0;            // 0 high, 1 random, 2 low
@@ -639,6 +641,77 @@
       #1;
       if (trans[1] == 1'b0 && waits != 0)
         fail($sformatf("IDLE or BUSY transfer to 0x%03h waited", address));
+      last_waits = waits;
+      bus_busy = 1'b0;
+    endtask
+
+    // Two transfers back to back: the second address phase lies in the first data phase and is
+    // held there until HREADY. The first must be 32-bit.
+    static task automatic bus_pair(input bit write_first, input logic [11:0] address_first,
+                                   input logic [31:0] wdata_first, input bit write_second,
+                                   input logic [11:0] address_second, input logic [31:0] wdata_second,
+                                   input logic [2:0] size_second, output int resp_first,
+                                   output int resp_second, output logic [31:0] rdata_second);
+      int waits;
+      bus_lock();
+      @(posedge hclk);
+      #1;
+      rdata_second = 'x;
+      drive_hsel = 1'b1;
+      drive_haddr = address_first;
+      drive_htrans = 2'b10;
+      drive_hwrite = write_first;
+      drive_hsize = 3'd2;
+
+      // Address phase of the first
+      @(posedge hclk);
+      if (!ahb_hready)
+        fail($sformatf("HREADY low at the address phase of 0x%03h", address_first));
+      #1;
+      drive_haddr = address_second;
+      drive_hwrite = write_second;
+      drive_hsize = size_second;
+      drive_hwdata = write_first ? wdata_first : rand32();
+
+      // Data phase of the first, address phase of the second
+      resp_first = RESP_HANG;
+      waits = 0;
+      forever begin
+        @(posedge hclk);
+        if (ahb_hreadyout) begin
+          resp_first = ahb_hresp ? RESP_ERROR : RESP_OKAY;
+          break;
+        end
+        waits++;
+        if (waits > BUS_WAIT_LIMIT) begin
+          fail($sformatf("AHB transfer to 0x%03h hangs", address_first));
+          break;
+        end
+      end
+      #1;
+      drive_hsel = 1'b0;
+      drive_htrans = 2'b00;
+      drive_hwrite = 1'b0;
+      drive_haddr = 12'(rand32());
+      drive_hwdata = write_second ? wdata_second : rand32();
+
+      // Data phase of the second
+      resp_second = RESP_HANG;
+      waits = 0;
+      forever begin
+        @(posedge hclk);
+        if (ahb_hreadyout) begin
+          rdata_second = ahb_hrdata;
+          resp_second = ahb_hresp ? RESP_ERROR : RESP_OKAY;
+          break;
+        end
+        waits++;
+        if (waits > BUS_WAIT_LIMIT) begin
+          fail($sformatf("AHB transfer to 0x%03h hangs", address_second));
+          break;
+        end
+      end
+      #1;
       bus_busy = 1'b0;
     endtask
 
@@ -744,17 +817,17 @@
       read_reg(A_IRQ_STATUS, status);
       read_reg(A_IRQ_ENABLE, enable);
       wait_hclk(2);
-      if (ahb_irq !== |(status[5:0] & enable[5:0]))
+      if (ahb_irq !== |(status[6:0] & enable[6:0]))
         fail($sformatf("%s: ahb_irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, ahb_irq,
-                       status[5:0], enable[5:0]));
+                       status[6:0], enable[6:0]));
     endtask
 
     // ID, and the array size that the model uses
     static task automatic read_id();
       logic [31:0] id;
       read_reg(A_ID, id);
-      if (id[31:8] !== 24'h524E01)
-        fail($sformatf("ID reads 0x%08h", id));
+      if (id[31:8] !== 24'h524E02)
+        fail($sformatf("ID reads 0x%08h, expected 0x524E02 and CORRELATORS", id));
       if (id[7:0] < 48 || id[7:0] > 80)
         fail($sformatf("ID CORRELATORS %0d is outside 48 to 80", id[7:0]));
       else if (int'(id[7:0]) != rngcorr_pkg::CORRELATORS)
@@ -948,7 +1021,7 @@
     endtask
 
     static task automatic clear_irq();
-      write_reg(A_IRQ_STATUS, 32'h3F);
+      write_reg(A_IRQ_STATUS, IRQ_ALL);
     endtask
 
     // ----------------------------------------------------------------
@@ -1402,16 +1475,19 @@
       logic [31:0] rw_reset[8];
       logic [31:0] rw_mask[8];
       logic [11:0] ro_core[10];
-      logic [11:0] unmapped[12];
+      logic [11:0] reserved[14];
+      string reserved_failed;
 
       rw_address = '{A_CTRL, A_CODE_OFFSET, A_DWELL, A_THRESHOLD, A_NCO_RATE, A_LOOP, A_IRQ_ENABLE,
                      A_BANK_ADDR};
       rw_reset = '{32'h0, 32'h0, 32'h1, 32'hFFFF_FFFF, 32'h40_0000, 32'h0A04_0408, 32'h0, 32'h0};
-      rw_mask = '{32'h3, 32'hF_FFFF, 32'hFF, 32'hFFFF_FFFF, 32'hFF_FFFF, 32'h1F07_0F0F, 32'h3F, 32'h7FF};
+      rw_mask = '{32'h3, 32'hF_FFFF, 32'hFF, 32'hFFFF_FFFF, 32'hFF_FFFF, 32'h1F07_0F0F, 32'h7F, 32'h7FF};
       ro_core = '{A_STATUS, A_PEAK_VALUE, A_PEAK_INFO, A_REF_SAMPLE, A_TRACK_PHASE, A_TRACK_PROMPT,
                   A_STAT_BLOCKS, A_STAT_REPLAYS, A_STAT_UPDATES, A_STAT_MAX_CYCLES};
-      unmapped = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h06C, 12'h070, 12'h0FC, 12'h100,
-                   12'h444, 12'h800, 12'hFFC};
+      // The table's edges, and addresses that match COMMAND, IRQ_STATUS and PEAK_VALUE in the
+      // low ten bits
+      reserved = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h06C, 12'h070, 12'h0FC, 12'h100,
+                   12'h408, 12'h420, 12'h444, 12'h800, 12'hFFC};
 
       reset_all();
 
@@ -1419,7 +1495,7 @@
       foreach (rw_address[k])
         expect_reg(rw_address[k], rw_reset[k], rw_mask[k], "reset value");
       // The core leaves reset after the bus side, so CORE_RESET is already set
-      expect_reg(A_IRQ_STATUS, 32'h20, 32'h3F, "IRQ_STATUS after the power-up resets");
+      expect_reg(A_IRQ_STATUS, 32'h20, IRQ_ALL, "IRQ_STATUS after the power-up resets");
       expect_reg(A_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND read");
       foreach (ro_core[k])
         expect_reg(ro_core[k], 32'h0, 32'hFFFF_FFFF, "core register reset value");
@@ -1452,13 +1528,27 @@
         expect_reg(ro_core[k], 32'h0, 32'hFFFF_FFFF, "read-only core register after a write");
       end
 
-      // Unmapped addresses read 0 and write nothing
-      foreach (unmapped[k]) begin
-        write_reg(unmapped[k], 32'hFFFF_FFFF);
-        expect_reg(unmapped[k], 32'h0, 32'hFFFF_FFFF, "unmapped address");
-      end
+      // Reserved addresses get ERROR with no wait state before it and write nothing. The
+      // monitor checks the two cycles of each ERROR. The write data would start a search
+      // through COMMAND and clear CORE_RESET through IRQ_STATUS.
+      foreach (reserved[k]) begin
+        int write_resp;
+        int write_waits;
+        bus_transfer(1'b1, reserved[k], 32'hFFFF_FFFD, value, write_resp);
+        write_waits = last_waits;
+        bus_transfer(1'b0, reserved[k], 32'h0, value, resp);
+        if (write_resp != RESP_ERROR || write_waits != 1 || resp != RESP_ERROR || last_waits != 1)
+          reserved_failed = $sformatf("%s 0x%03h", reserved_failed, reserved[k]);
+      end
+      if (reserved_failed != "")
+        fail($sformatf("reserved addresses without an ERROR at once for a write and a read:%s",
+                       reserved_failed));
       foreach (rw_address[k])
-        expect_reg(rw_address[k], rw_reset[k], rw_mask[k], "after unmapped writes");
+        expect_reg(rw_address[k], rw_reset[k], rw_mask[k], "after reserved writes");
+      expect_reg(A_IRQ_STATUS, 32'h60, IRQ_ALL, "IRQ_STATUS after reserved writes");
+      expect_reg(A_STATUS, 32'h0, 32'hF, "STATUS after reserved writes");
+      foreach (ro_core[k])
+        expect_reg(ro_core[k], 32'h0, 32'hFFFF_FFFF, "core register after reserved writes");
 
       // Sizes and alignment
       write_reg(A_CTRL, 32'h2);
@@ -1499,6 +1589,12 @@
       bus_transfer(1'b1, A_COMMAND, CMD_START, value, resp, 3'd2, 2'b00);
       bus_transfer(1'b0, A_STATUS, 32'h0, value, resp, 3'd2, 2'b01);
       expect_reg(A_CTRL, 32'h2, 32'h3, "CTRL after IDLE and BUSY writes");
+      foreach (reserved[k]) begin
+        bus_transfer(k % 2 == 1, reserved[k], 32'hFFFF_FFFD, value, resp, 3'd2, 2'(k % 2));
+        if (resp != RESP_OKAY)
+          fail($sformatf("%s transfer to reserved 0x%03h answered %0d", (k % 2 == 1) ? "BUSY" : "IDLE",
+                         reserved[k], resp));
+      end
       expect_reg(A_STATUS, 32'h0, 32'h3, "STATUS after an IDLE COMMAND write");
       command(32'h0);
       command(32'hFFFF_FFFC);
@@ -1531,7 +1627,7 @@
         end
       join
       wait_hclk(8);
-      expect_reg(A_IRQ_STATUS, 32'h20, 32'h3F, "IRQ_STATUS after a core reset");
+      expect_reg(A_IRQ_STATUS, 32'h60, IRQ_ALL, "IRQ_STATUS after a core reset with ERROR responses");
       wait_hclk(2);
       if (!ahb_irq)
         fail("ahb_irq low with CORE_RESET set and enabled");
@@ -1541,9 +1637,9 @@
         fail("ahb_irq high with CORE_RESET set and not enabled");
       write_reg(A_IRQ_ENABLE, 32'h3F);
       write_reg(A_IRQ_STATUS, 32'h1F);
-      expect_reg(A_IRQ_STATUS, 32'h20, 32'h3F, "IRQ_STATUS after writing zero to CORE_RESET");
+      expect_reg(A_IRQ_STATUS, 32'h60, IRQ_ALL, "IRQ_STATUS after writing zero to CORE_RESET and BUS_ERROR");
       write_reg(A_IRQ_STATUS, 32'h20);
-      expect_reg(A_IRQ_STATUS, 32'h00, 32'h3F, "IRQ_STATUS after writing one to CORE_RESET");
+      expect_reg(A_IRQ_STATUS, 32'h40, IRQ_ALL, "IRQ_STATUS after writing one to CORE_RESET");
       wait_hclk(2);
       if (ahb_irq)
         fail("ahb_irq high after clearing");
@@ -1587,7 +1683,7 @@
       reset_pulse(1'b0, 1'b0, 1'b1, 100.0);
       foreach (rw_address[k])
         expect_reg(rw_address[k], rw_reset[k], rw_mask[k], "after bus reset");
-      expect_reg(A_IRQ_STATUS, 32'h0, 32'h3F, "IRQ_STATUS after bus reset");
+      expect_reg(A_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after bus reset");
       if (ahb_irq)
         fail("ahb_irq high after bus reset");
     endtask
@@ -1621,8 +1717,8 @@
       own_check("restart", ref_count, 1'b1);
       expect_reg(A_STATUS, 32'h8, 32'h8, "STATUS peak found in a continuous search");
       read_reg(A_IRQ_STATUS, value);
-      if (value[5:0] != 6'h01)
-        fail($sformatf("IRQ_STATUS %02h after the restart's dwell", value[5:0]));
+      if (value[6:0] != 7'h01)
+        fail($sformatf("IRQ_STATUS %02h after the restart's dwell", value[6:0]));
 
       // A configuration write during a search waits for the next START
       clear_irq();
@@ -1702,8 +1798,8 @@
       check_epoch_structure(4, model_track_start);
       check_epoch_pulses(ref_count, 1'b1, 1'b1);
       read_reg(A_IRQ_STATUS, value);
-      if (value[5:0] != 6'h03)
-        fail($sformatf("IRQ_STATUS %02h after tracking began", value[5:0]));
+      if (value[6:0] != 7'h03)
+        fail($sformatf("IRQ_STATUS %02h after tracking began", value[6:0]));
       repeat (3) begin
         write_reg(A_IRQ_ENABLE, rand32());
         check_irq_line("tracking");
@@ -1723,7 +1819,7 @@
         fail($sformatf("%0d epochs in the stall", made));
       if (held != 5)
         fail($sformatf("%0d records held through a stall of %0d epochs, five can wait", held, made));
-      expect_reg(A_IRQ_STATUS, 32'h10, 32'h3F, "IRQ_STATUS after records were lost");
+      expect_reg(A_IRQ_STATUS, 32'h10, IRQ_ALL, "IRQ_STATUS after records were lost");
       write_reg(A_IRQ_ENABLE, 32'h10);
       check_irq_line("record lost");
       own_send(ref_count, model_track_start + 1400 + 16 * 64);
@@ -1750,7 +1846,7 @@
       if (got_records.size() != 1 || got_records[0][63:62] != 2'b01 || !got_records[0][61])
         fail($sformatf("%0d records after an overrun, the first %s", got_records.size(),
                        got_records.size() ? record_text(got_records[0]) : "missing"));
-      expect_reg(A_IRQ_STATUS, 32'h05, 32'h3F, "IRQ_STATUS after an overrun");
+      expect_reg(A_IRQ_STATUS, 32'h05, IRQ_ALL, "IRQ_STATUS after an overrun");
       expect_reg(A_STATUS, 32'h8, 32'hB, "STATUS after an overrun");
 
       // START around the end of a dwell, stepping back from the peak record into the peak
@@ -1835,6 +1931,7 @@
       int start_cycle[3];
       start_cycle = '{0, 1, 6};
       foreach (start_cycle[k]) begin
+        clear_irq();
         @(posedge hclk);
         #1;
         drive_rst_core_n = 1'b0;
@@ -1861,6 +1958,9 @@
           fail($sformatf("core read begun in the 6th hclk cycle after rst_core_n rose: response %0d value %08h",
                          resp, value));
         wait_hclk(10);
+        expect_reg(A_IRQ_STATUS, (k < 2) ? 32'h40 : 32'h00, 32'h40,
+                   $sformatf("BUS_ERROR after a core read sampled at edge E%0d after rst_core_n rose",
+                             start_cycle[k] + 1));
       end
       clear_irq();
     endtask
@@ -1918,7 +2018,7 @@
       expect_reg(A_STAT_REPLAYS, 32'h0, 32'hFFFF_FFFF, "STAT_REPLAYS after the core reset");
       expect_reg(A_STAT_UPDATES, 32'h0, 32'hFFFF_FFFF, "STAT_UPDATES after the core reset");
       expect_reg(A_STAT_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "STAT_MAX_CYCLES after the core reset");
-      expect_reg(A_IRQ_STATUS, 32'h21, 32'h3F, "IRQ_STATUS after the core reset");
+      expect_reg(A_IRQ_STATUS, 32'h61, IRQ_ALL, "IRQ_STATUS after the core reset and a refused read");
       expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL kept through the core reset");
       clear_irq();
       clear_results();
@@ -2085,25 +2185,30 @@
       int ref_count;
       int ref_kept;
       int count_before;
+      int error_count;
       logic [11:0] targets[3];
 
       build_code();
       reset_all();
       make_samples(MAX_SAMPLES / 2, 777, 24);
       targets = '{A_STATUS, A_BANK_DATA, A_COMMAND};
+      error_count = 0;
 
       set_search(2'b01, 1, 32'hFFFF_FFFF);
 
-      // rst_core_n falls at each clk_core cycle of a core transfer
+      // rst_core_n falls at each clk_core cycle of a core transfer. BUS_ERROR follows the
+      // response, whichever it was.
       for (int k = 0; k < 48; k++) begin
         logic [11:0] address;
+        int cut_resp;
         address = targets[k % 3];
+        write_reg(A_IRQ_STATUS, 32'h40);
         fork
           begin
-            bus_transfer(address == A_COMMAND, address, CMD_STOP, value, resp);
-            if (resp != RESP_ERROR && resp != RESP_OKAY)
+            bus_transfer(address == A_COMMAND, address, CMD_STOP, value, cut_resp);
+            if (cut_resp != RESP_ERROR && cut_resp != RESP_OKAY)
               fail($sformatf("transfer to 0x%03h cut by rst_core_n at core cycle %0d answered %0d",
-                             address, k, resp));
+                             address, k, cut_resp));
           end
           begin
             @(posedge hclk);
@@ -2114,11 +2219,16 @@
           end
         join
         wait_hclk(6);
+        if (cut_resp == RESP_ERROR)
+          error_count++;
+        expect_reg(A_IRQ_STATUS, (cut_resp == RESP_ERROR) ? 32'h40 : 32'h00, 32'h40,
+                   $sformatf("BUS_ERROR after a transfer cut at core cycle %0d answered %0d", k, cut_resp));
         bus_transfer(1'b0, A_STATUS, 32'h0, value, resp);
         if (resp != RESP_OKAY || value[3:0] != 4'h0)
           fail($sformatf("STATUS after the core reset at cycle %0d: response %0d value %08h", k,
                          resp, value));
       end
+      $display("%0d of 48 transfers cut by rst_core_n ended in ERROR", error_count);
       expect_reg(A_IRQ_STATUS, 32'h20, 32'h20, "CORE_RESET");
       clear_irq();
 
@@ -2219,7 +2329,7 @@
       own_start(count_before % 7, ref_count);
       own_send(ref_count, first_block_start(ref_count) + sweep_blocks(1) * BLOCK + 1);
       own_check("search after the reset sequence", ref_count, 1'b1);
-      expect_reg(A_IRQ_STATUS, 32'h01, 32'h3F, "IRQ_STATUS after the recovery search");
+      expect_reg(A_IRQ_STATUS, 32'h01, IRQ_ALL, "IRQ_STATUS after the recovery search");
     endtask
 
     // Resets at their minimum lengths, alone and together, from the simulator's random start
@@ -2306,6 +2416,189 @@
       own_check("search after the minimum reset rounds", ref_count, 1'b1);
     endtask
 
+    // One transfer of the given kind that must end in ERROR; the name goes into messages
+    static task automatic error_transfer(input int kind, output int resp, output string name);
+      logic [31:0] value;
+      case (kind)
+        0: begin
+          name = "byte write";
+          bus_transfer(1'b1, A_CTRL, 32'h3, value, resp, 3'd0);
+        end
+        1: begin
+          name = "halfword core read";
+          bus_transfer(1'b0, A_STATUS, 32'h0, value, resp, 3'd1);
+        end
+        2: begin
+          name = "misaligned write";
+          bus_transfer(1'b1, A_DWELL + 12'd2, 32'h5, value, resp);
+        end
+        3: begin
+          name = "misaligned core read";
+          bus_transfer(1'b0, A_PEAK_VALUE + 12'd1, 32'h0, value, resp);
+        end
+        4: begin
+          name = "reserved read";
+          bus_transfer(1'b0, 12'h03C, 32'h0, value, resp);
+        end
+        5: begin
+          name = "reserved write";
+          bus_transfer(1'b1, 12'h06C, 32'hFFFF_FFFF, value, resp);
+        end
+        6: begin
+          name = "core read in core reset";
+          fork
+            reset_pulse(1'b1, 1'b0, 1'b0, 600.0);
+            begin
+              wait_hclk(5);
+              bus_transfer(1'b0, A_STAT_BLOCKS, 32'h0, value, resp);
+            end
+          join
+        end
+        7: begin
+          name = "COMMAND in core reset";
+          fork
+            reset_pulse(1'b1, 1'b0, 1'b0, 600.0);
+            begin
+              wait_hclk(5);
+              bus_transfer(1'b1, A_COMMAND, CMD_START, value, resp);
+            end
+          join
+        end
+        default: begin
+          // The core reset falls after the request has left for the core and before any
+          // reply can be back, so the read is cut.
+          name = "core read cut by a core reset";
+          fork
+            bus_transfer(1'b0, A_STATUS, 32'h0, value, resp);
+            begin
+              @(posedge hclk);
+              @(posedge hclk);
+              #(25.0);
+              reset_pulse(1'b1, 1'b0, 1'b0, 400.0);
+            end
+          join
+        end
+      endcase
+      // The core is up again before the caller goes on
+      wait_hclk(8);
+    endtask
+
+    // BUS_ERROR in IRQ_STATUS and its interrupt
+    static task automatic test_bus_error();
+      logic [31:0] value;
+      int resp;
+      int resp_first;
+      string name;
+      logic [11:0] okay_address[4];
+      logic [2:0] okay_size[4];
+
+      reset_all();
+      expect_reg(A_IRQ_STATUS, 32'h20, IRQ_ALL, "IRQ_STATUS after the power-up resets");
+      expect_reg(A_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after the power-up resets");
+      clear_irq();
+
+      // Each kind of ERROR response, with its interrupt disabled and enabled
+      for (int round = 0; round < 18; round++) begin
+        bit enabled;
+        enabled = round % 2 == 1;
+        write_reg(A_IRQ_ENABLE, enabled ? 32'h40 : 32'h00);
+        expect_reg(A_IRQ_STATUS, 32'h00, 32'h40, "BUS_ERROR before the ERROR response");
+        wait_hclk(2);
+        if (ahb_irq)
+          fail("ahb_irq high before the ERROR response");
+        error_transfer(round / 2, resp, name);
+        if (resp != RESP_ERROR)
+          fail($sformatf("%s answered %0d", name, resp));
+        expect_reg(A_IRQ_STATUS, 32'h40, 32'h40, $sformatf("BUS_ERROR after a %s", name));
+        wait_hclk(2);
+        if (ahb_irq !== enabled)
+          fail($sformatf("ahb_irq %b after a %s with IRQ_ENABLE[6] %b", ahb_irq, name, enabled));
+        write_reg(A_IRQ_STATUS, 32'h40);
+        wait_hclk(2);
+        if (ahb_irq)
+          fail($sformatf("ahb_irq high after BUS_ERROR was cleared (%s)", name));
+      end
+
+      // Writing 0 leaves BUS_ERROR set, writing 1 clears it
+      clear_irq();
+      write_reg(A_IRQ_ENABLE, 32'h40);
+      error_transfer(4, resp, name);
+      write_reg(A_IRQ_STATUS, 32'h3F);
+      expect_reg(A_IRQ_STATUS, 32'h40, IRQ_ALL, "IRQ_STATUS after writing zero to BUS_ERROR");
+      check_irq_line("BUS_ERROR written with zero");
+      write_reg(A_IRQ_STATUS, 32'h40);
+      expect_reg(A_IRQ_STATUS, 32'h00, IRQ_ALL, "IRQ_STATUS after writing one to BUS_ERROR");
+      check_irq_line("BUS_ERROR cleared");
+      write_reg(A_IRQ_ENABLE, IRQ_ALL);
+      expect_reg(A_IRQ_ENABLE, IRQ_ALL, IRQ_ALL, "IRQ_ENABLE with every bit written");
+
+      // OKAY transfers leave it clear: read-only registers written, IDLE and BUSY transfers of
+      // any size to reserved addresses, every register read
+      write_reg(A_ID, 32'hFFFF_FFFF);
+      write_reg(A_PEAK_VALUE, 32'hFFFF_FFFF);
+      okay_address = '{12'h02C, 12'h070, 12'h100, 12'hFFC};
+      okay_size = '{3'd2, 3'd0, 3'd1, 3'd3};
+      foreach (okay_address[k]) begin
+        bus_transfer(1'b0, okay_address[k], 32'h0, value, resp, okay_size[k], 2'(k % 2));
+        if (resp != RESP_OKAY)
+          fail($sformatf("%s transfer to reserved 0x%03h answered %0d", (k % 2 == 1) ? "BUSY" : "IDLE",
+                         okay_address[k], resp));
+      end
+      for (int address = 0; address <= 12'h068; address += 4)
+        if (address < 12'h02C || address >= 12'h040)
+          read_reg(12'(address), value);
+      expect_reg(A_IRQ_STATUS, 32'h00, IRQ_ALL, "IRQ_STATUS after OKAY transfers only");
+      check_irq_line("OKAY transfers only");
+
+      // A write of 1 to BUS_ERROR whose data phase holds the address phase of a transfer that
+      // gets ERROR: the event wins
+      for (int kind = 0; kind < 4; kind++) begin
+        logic [11:0] address;
+        logic [2:0] size;
+        bit write;
+        string access;
+        address = (kind == 0) ? 12'h02C : (kind == 1) ? 12'hFFC : (kind == 2) ? A_CTRL : A_NCO_RATE + 12'd3;
+        size = (kind == 2) ? 3'd0 : 3'd2;
+        write = kind % 2 == 1;
+        access = "read";
+        if (write)
+          access = "write";
+        error_transfer(4, resp, name);
+        expect_reg(A_IRQ_STATUS, 32'h40, 32'h40, "BUS_ERROR before the clearing write");
+        bus_pair(1'b1, A_IRQ_STATUS, 32'h40, write, address, 32'hFFFF_FFFF, size, resp_first, resp, value);
+        if (resp_first != RESP_OKAY || resp != RESP_ERROR)
+          fail($sformatf("clearing write then %s at 0x%03h size %0d answered %0d and %0d",
+                         access, address, size, resp_first, resp));
+        expect_reg(A_IRQ_STATUS, 32'h40, IRQ_ALL,
+                   $sformatf("BUS_ERROR cleared in the cycle of an ERROR at 0x%03h size %0d", address, size));
+        check_irq_line("ERROR in the data phase of a clearing write");
+      end
+
+      // The transfer right after an ERROR reads BUS_ERROR as 1, and a write of 1 there clears it
+      clear_irq();
+      bus_pair(1'b0, 12'h0FC, 32'h0, 1'b0, A_IRQ_STATUS, 32'h0, 3'd2, resp_first, resp, value);
+      if (resp_first != RESP_ERROR || resp != RESP_OKAY || value[6:0] !== 7'h40)
+        fail($sformatf("IRQ_STATUS read right after an ERROR: responses %0d and %0d, value %02h",
+                       resp_first, resp, value[6:0]));
+      bus_pair(1'b0, 12'h100, 32'h0, 1'b1, A_IRQ_STATUS, 32'h40, 3'd2, resp_first, resp, value);
+      if (resp_first != RESP_ERROR || resp != RESP_OKAY)
+        fail($sformatf("ERROR then a clearing write answered %0d and %0d", resp_first, resp));
+      expect_reg(A_IRQ_STATUS, 32'h00, IRQ_ALL, "IRQ_STATUS after a write of 1 right after an ERROR");
+      check_irq_line("BUS_ERROR cleared right after an ERROR");
+
+      // A bus reset clears BUS_ERROR and its enable bit
+      write_reg(A_IRQ_ENABLE, 32'h40);
+      error_transfer(0, resp, name);
+      wait_hclk(2);
+      if (!ahb_irq)
+        fail("ahb_irq low with BUS_ERROR set and enabled");
+      reset_pulse(1'b0, 1'b0, 1'b1, 100.0);
+      if (ahb_irq)
+        fail("ahb_irq high after a bus reset");
+      expect_reg(A_IRQ_STATUS, 32'h00, IRQ_ALL, "IRQ_STATUS after a bus reset");
+      expect_reg(A_IRQ_ENABLE, 32'h00, IRQ_ALL, "IRQ_ENABLE after a bus reset");
+    endtask
+
     // The bench model against a case, with no design activity
     static task automatic test_model_check();
       logic [63:0] peaks[$];
@@ -2379,6 +2672,7 @@
       end
       "stalls": bench::test_stalls();
       "registers": bench::test_registers();
+      "bus_error": bench::test_bus_error();
       "commands": bench::test_commands();
       "reset_alone": bench::test_reset_alone();
       "reset_cycles": bench::test_reset_cycles();
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -38,6 +38,7 @@
 +test=reset_alone +seed=5
 +test=reset_cycles +seed=6
 +test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7
++test=bus_error +seed=8
 EOF
 
 selected=${*:-}
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,7 +29,10 @@
 sweeps and the number of blocks a dwell needs all follow from it.
 
 Bank readbacks use back-to-back reads, each address phase in the last cycle
-of the data phase before it, as an AHB-Lite manager pipelines them.
+of the data phase before it, as an AHB-Lite manager pipelines them. The
+bus_error run pairs transfers the same way, so that an ERROR's address phase
+lies in the data phase of a write that clears BUS_ERROR, and a transfer
+follows an ERROR directly.
 
 Monitors run in every test: the AHB-Lite response shape (zero-wait OKAY
 outside transfers, two-cycle ERROR), the result port (a record is held with
@@ -66,7 +69,7 @@
 ``+test=stalls +case=track +seed=3``                                       res_ready random, stalled and held high: every record once and
                                                                            in order
 ``+test=dwell_mid_block +case=dwell_mid_block``                            Dwells that end inside a block, with no idle replay
-``+test=registers``                                                        Every register: reset values, fields, read-only and unmapped
+``+test=registers``                                                        Every register: reset values, fields, read-only and reserved
                                                                            addresses, sizes, alignment, IDLE and BUSY, W1C, interrupt
 ``+test=commands +seed=4``                                                 START during a search, configuration and COMMAND writes without
                                                                            START during a search, REF_SAMPLE of a START among streaming
@@ -80,9 +83,13 @@
 ``+test=reset_cycles +seed=6``                                             Resets in each cycle of a transfer between clocks
 ``+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7``      Resets at their minimum lengths from a random start state, alone
                                                                            and together, then an exact search
+``+test=bus_error +seed=8``                                                BUS_ERROR from every kind of ERROR response, with IRQ_ENABLE[6]
+                                                                           clear and set, writes of 0 and 1, an ERROR in the data phase of
+                                                                           a clearing write, OKAY transfers that leave it clear, and a bus
+                                                                           reset
 =========================================================================  ==================================================================
 
-The eleven runs take about 25 seconds together. Two more can be run by hand.
+The twelve runs take about 26 seconds together. Two more can be run by hand.
 ``+test=code_ring +case=code_ring`` searches 262 blocks, past the 256 words of
 the code ring, and takes about 14 seconds, which is too long for the list.
 ``+test=model_check +case=NAME`` runs the bench model alone against a case,
--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=commands +seed=4",
       "+test=reset_alone +seed=5",
       "+test=reset_cycles +seed=6",
-      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
+      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=bus_error +seed=8"
     ]
   },
   "spec": "doc/interface.rst",
