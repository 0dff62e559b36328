--- a/tests/ahb_regs_tb.sv
+++ b/tests/ahb_regs_tb.sv
@@ -158,6 +158,73 @@
     check(!response && data == value, $sformatf("%s: read %h resp %b, expected %h", what, data, response, value));
   endtask
 
+  task automatic read_masked(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
+                             input string what);
+    logic [31:0] data;
+    logic response;
+    transfer(1'b0, address, '0, 3'd2, data, response);
+    check(!response && (data & mask) == (value & mask),
+          $sformatf("%s: read %h resp %b, expected %h under %h", what, data, response, value, mask));
+  endtask
+
+  // The second address phase lies in the first data phase and is held there until HREADY
+  logic first_response;
+  bit first_error_shape;
+
+  task automatic back_to_back(input bit write_first, input logic [11:0] address_first, input logic [31:0] data_first,
+                              input bit write_second, input logic [11:0] address_second,
+                              input logic [31:0] data_second, input logic [2:0] size_second,
+                              output logic [31:0] read_data, output logic response);
+    int waits;
+    bit previous_error;
+    @(posedge hclk);
+    #1;
+    ahb_hsel = 1'b1;
+    ahb_haddr = address_first;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = write_first;
+    ahb_hsize = 3'd2;
+    while (!ahb_hreadyout) begin
+      @(posedge hclk);
+      #1;
+    end
+    @(posedge hclk);
+    #1;
+    ahb_hwdata = data_first;
+    ahb_haddr = address_second;
+    ahb_hwrite = write_second;
+    ahb_hsize = size_second;
+    waits = 0;
+    previous_error = 1'b0;
+    while (!ahb_hreadyout && waits < 2000) begin
+      previous_error = ahb_hresp;
+      @(posedge hclk);
+      #1;
+      waits++;
+    end
+    first_response = ahb_hresp;
+    first_error_shape = previous_error && ahb_hresp && waits == 1;
+    @(posedge hclk);
+    #1;
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hsize = 3'd2;
+    ahb_hwdata = data_second;
+    waits = 0;
+    previous_error = 1'b0;
+    while (!ahb_hreadyout && waits < 2000) begin
+      previous_error = ahb_hresp;
+      @(posedge hclk);
+      #1;
+      waits++;
+    end
+    read_data = ahb_hrdata;
+    response = ahb_hresp;
+    last_waits = waits;
+    last_error_shape = previous_error && ahb_hresp;
+    check(waits < 2000, $sformatf("transfer to %h hangs", address_second));
+  endtask
+
   task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
     logic [31:0] data;
     logic response;
@@ -190,15 +257,17 @@
     {ev_dwell_done, ev_tracking, ev_overrun, ev_sample_lost, ev_record_lost} = '0;
   endtask
 
-  localparam logic [31:0] ID_VALUE = {16'h524E, 8'h01, 8'(rngcorr_pkg::CORRELATORS)};
+  localparam logic [31:0] ID_VALUE = {16'h524E, 8'h02, 8'(rngcorr_pkg::CORRELATORS)};
 
   logic [31:0] data;
   logic response;
-  logic [11:0] unmapped [6] = '{12'h02C, 12'h030, 12'h03C, 12'h06C, 12'h100, 12'hFFC};
+  logic [11:0] reserved [10] = '{12'h02C, 12'h030, 12'h03C, 12'h06C, 12'h0FC, 12'h100, 12'h408, 12'h414, 12'h824,
+                                 12'hFFC};
   int requests_before;
   int commands_cut = 0;
   int starts_before;
   int stops_before;
+  string source;
 
   initial begin
     // Both resets released together: the core is seen to leave reset
@@ -221,7 +290,7 @@
     read_expect(12'h024, 32'h0, "IRQ_ENABLE reset");
     read_expect(12'h028, 32'h0, "BANK_ADDR reset");
     check(!ahb_irq, "irq after reset");
-    write_ok(12'h020, 32'h3F);
+    write_ok(12'h020, 32'h7F);
     read_expect(12'h020, 32'h0, "IRQ_STATUS cleared");
 
     // Field masks and read-only
@@ -240,14 +309,57 @@
     write_ok(12'h01C, 32'hFFFF_FFFF);
     read_expect(12'h01C, 32'h1F07_0F0F, "LOOP mask");
     write_ok(12'h024, 32'hFFFF_FFFF);
-    read_expect(12'h024, 32'h3F, "IRQ_ENABLE mask");
+    read_expect(12'h024, 32'h7F, "IRQ_ENABLE mask");
     write_ok(12'h024, 32'h0);
     write_ok(12'h028, 32'hFFFF_FFFF);
     read_expect(12'h028, 32'h7FF, "BANK_ADDR mask");
-    foreach (unmapped[i]) begin
-      write_ok(unmapped[i], 32'hFFFF_FFFF);
-      read_expect(unmapped[i], 32'h0, $sformatf("unmapped %h", unmapped[i]));
+
+    // Reserved addresses: ERROR with no wait state before it, and nothing written. 0x408, 0x414
+    // and 0x824 match COMMAND, THRESHOLD and IRQ_ENABLE in their low bits.
+    requests_before = read_requests;
+    starts_before = starts;
+    stops_before = stops;
+    foreach (reserved[i]) begin
+      expect_error(1'b1, reserved[i], 3'd2, $sformatf("reserved write %h", reserved[i]));
+      check(last_waits == 1, $sformatf("reserved write %h: %0d cycles with HREADYOUT low, expected 1", reserved[i], last_waits));
+      expect_error(1'b0, reserved[i], 3'd2, $sformatf("reserved read %h", reserved[i]));
+      check(last_waits == 1, $sformatf("reserved read %h: %0d cycles with HREADYOUT low, expected 1", reserved[i], last_waits));
     end
+    repeat (10) @(posedge hclk);
+    check(read_requests == requests_before && starts == starts_before && stops == stops_before,
+          "reserved transfer reached the core");
+    read_expect(12'h000, ID_VALUE, "ID after reserved writes");
+    read_expect(12'h004, 32'h3, "CTRL after reserved writes");
+    read_expect(12'h00C, 32'hF_FFFF, "CODE_OFFSET after reserved writes");
+    read_expect(12'h010, 32'hFF, "DWELL after reserved writes");
+    read_expect(12'h014, 32'h1234_5678, "THRESHOLD after reserved writes");
+    read_expect(12'h018, 32'hFF_FFFF, "NCO_RATE after reserved writes");
+    read_expect(12'h01C, 32'h1F07_0F0F, "LOOP after reserved writes");
+    read_expect(12'h020, 32'h40, "IRQ_STATUS after reserved transfers has BUS_ERROR");
+    read_expect(12'h024, 32'h0, "IRQ_ENABLE after reserved writes");
+    read_expect(12'h028, 32'h7FF, "BANK_ADDR after reserved writes");
+    check(!ahb_irq, "irq with BUS_ERROR not enabled");
+    write_ok(12'h020, 32'h40);
+    read_expect(12'h020, 32'h0, "BUS_ERROR cleared");
+
+    // IDLE and BUSY transfers to a reserved address: OKAY, no BUS_ERROR
+    @(posedge hclk);
+    #1;
+    ahb_hsel = 1'b1;
+    ahb_haddr = 12'h100;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b1;
+    @(posedge hclk);
+    #1;
+    ahb_htrans = 2'b01;
+    ahb_hwrite = 1'b0;
+    check(ahb_hreadyout && !ahb_hresp, "IDLE transfer to a reserved address not a zero-wait OKAY");
+    @(posedge hclk);
+    #1;
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    check(ahb_hreadyout && !ahb_hresp, "BUSY transfer to a reserved address not a zero-wait OKAY");
+    read_expect(12'h020, 32'h0, "IRQ_STATUS after IDLE and BUSY transfers to a reserved address");
 
     // A write followed at once by a read of the same register
     @(posedge hclk);
@@ -282,6 +394,75 @@
     repeat (10) @(posedge hclk);
     check(starts == starts_before && stops == stops_before, "refused COMMAND reached the core");
 
+    // BUS_ERROR from each bus-side source, with IRQ_ENABLE[6] clear and set
+    for (int round = 0; round < 10; round++) begin
+      bit enabled;
+      enabled = round % 2 == 1;
+      write_ok(12'h020, 32'h40);
+      write_ok(12'h024, enabled ? 32'h40 : 32'h0);
+      read_masked(12'h020, 32'h0, 32'h40, "BUS_ERROR clear before an ERROR");
+      case (round / 2)
+        0: begin
+          source = "byte write";
+          expect_error(1'b1, 12'h014, 3'd0, source);
+        end
+        1: begin
+          source = "doubleword core read";
+          expect_error(1'b0, 12'h040, 3'd3, source);
+        end
+        2: begin
+          source = "misaligned read";
+          expect_error(1'b0, 12'h01E, 3'd2, source);
+        end
+        3: begin
+          source = "reserved read";
+          expect_error(1'b0, 12'h06C, 3'd2, source);
+        end
+        default: begin
+          source = "reserved write";
+          expect_error(1'b1, 12'h0FC, 3'd2, source);
+        end
+      endcase
+      read_masked(12'h020, 32'h40, 32'h40, $sformatf("BUS_ERROR after a %s", source));
+      @(posedge hclk);
+      #1;
+      check(ahb_irq == enabled, $sformatf("irq %b after a %s with IRQ_ENABLE[6] %b", ahb_irq, source, enabled));
+    end
+
+    // Writing 0 to BUS_ERROR leaves it, writing 1 clears it and the interrupt
+    write_ok(12'h020, 32'h3F);
+    read_expect(12'h020, 32'h40, "BUS_ERROR after writing 0");
+    check(ahb_irq, "irq after writing 0 to BUS_ERROR");
+    write_ok(12'h020, 32'h40);
+    read_expect(12'h020, 32'h0, "BUS_ERROR after writing 1");
+    check(!ahb_irq, "irq after clearing BUS_ERROR");
+
+    // A clearing write directly followed by a transfer that gets ERROR: the event wins
+    for (int round = 0; round < 3; round++) begin
+      logic [11:0] address;
+      logic [2:0] size;
+      address = (round == 0) ? 12'h02C : (round == 1) ? 12'hFFC : 12'h00C;
+      size = (round == 2) ? 3'd1 : 3'd2;
+      expect_error(1'b0, 12'h100, 3'd2, "reserved read before the clearing write");
+      read_expect(12'h020, 32'h40, "BUS_ERROR before the clearing write");
+      back_to_back(1'b1, 12'h020, 32'h40, round == 1, address, 32'hFFFF_FFFF, size, data, response);
+      check(!first_response && response && last_error_shape,
+            $sformatf("clearing write then ERROR at %h: responses %b %b", address, first_response, response));
+      read_expect(12'h020, 32'h40, $sformatf("BUS_ERROR after a clearing write met an ERROR at %h", address));
+      check(ahb_irq, "irq after a clearing write met an ERROR");
+    end
+
+    // The transfer right after an ERROR reads BUS_ERROR as 1, and a write of 1 there clears it
+    write_ok(12'h020, 32'h40);
+    back_to_back(1'b0, 12'h03C, 32'h0, 1'b0, 12'h020, 32'h0, 3'd2, data, response);
+    check(first_response && first_error_shape && !response && data == 32'h40,
+          $sformatf("IRQ_STATUS read right after an ERROR: responses %b %b, data %h", first_response, response, data));
+    back_to_back(1'b0, 12'h03C, 32'h0, 1'b1, 12'h020, 32'h40, 3'd2, data, response);
+    check(first_response && first_error_shape && !response, "ERROR then a clearing write: responses");
+    read_expect(12'h020, 32'h0, "BUS_ERROR after a clearing write right after an ERROR");
+    check(!ahb_irq, "irq after a clearing write right after an ERROR");
+    write_ok(12'h024, 32'h0);
+
     // Core reads, every index
     reply_delay = 3;
     write_ok(12'h028, 32'd100);
@@ -391,6 +572,7 @@
     write_ok(12'h024, 32'h0);
 
     // Core reset in the middle of a read: ERROR, no hang, no false request after
+    write_ok(12'h020, 32'h40);
     reply_delay = 400;
     fork
       begin
@@ -405,9 +587,33 @@
     join
     reply_delay = 3;
     check(!ahb_irq, "irq during core reset with IRQ_ENABLE 0");
-    expect_error(1'b0, 12'h044, 3'd2, "core read in core reset");
-    expect_error(1'b1, 12'h008, 3'd2, "COMMAND in core reset");
+    read_expect(12'h020, 32'h40, "BUS_ERROR after a read cut by a core reset");
+    write_ok(12'h024, 32'h40);
+    repeat (2) @(posedge hclk);
+    #1;
+    check(ahb_irq, "irq after enabling BUS_ERROR");
+    for (int round = 0; round < 4; round++) begin
+      bit enabled;
+      enabled = round % 2 == 1;
+      write_ok(12'h020, 32'h40);
+      write_ok(12'h024, enabled ? 32'h40 : 32'h0);
+      read_expect(12'h020, 32'h0, "BUS_ERROR clear in core reset");
+      if (round < 2) begin
+        source = "core read in core reset";
+        expect_error(1'b0, 12'h044, 3'd2, source);
+      end else begin
+        source = "COMMAND in core reset";
+        expect_error(1'b1, 12'h008, 3'd2, source);
+      end
+      read_expect(12'h020, 32'h40, $sformatf("BUS_ERROR after a %s", source));
+      @(posedge hclk);
+      #1;
+      check(ahb_irq == enabled, $sformatf("irq %b after a %s with IRQ_ENABLE[6] %b", ahb_irq, source, enabled));
+    end
+    write_ok(12'h020, 32'h40);
+    write_ok(12'h024, 32'h0);
     read_expect(12'h004, 32'h3, "bus register in core reset");
+    read_expect(12'h020, 32'h0, "no BUS_ERROR from a bus register in core reset");
     repeat (20) @(posedge hclk);
     requests_before = read_requests;
     starts_before = starts;
@@ -434,8 +640,8 @@
     check(read_requests == requests_before && starts == starts_before && stops == stops_before,
           "false request after core reset");
     read_expect(12'h04C, core_value(5'd3, 11'd557), "core read after core reset");
-    read_expect(12'h020, 32'h20, "CORE_RESET after core reset");
-    write_ok(12'h020, 32'h20);
+    read_expect(12'h020, 32'h60, "CORE_RESET after core reset, BUS_ERROR from the refused read");
+    write_ok(12'h020, 32'h60);
 
     // Served from the sixth cycle after the core reset ends
     rst_core_n = 1'b0;
@@ -470,7 +676,9 @@
       repeat (8) @(posedge hclk);
       stops_before = stops;
       requests_before = read_requests;
-      write_ok(12'h020, 32'h20);
+      read_masked(12'h020, response ? 32'h40 : 32'h0, 32'h40,
+                  $sformatf("BUS_ERROR after a core reset at command point %0d, response %b", point, response));
+      write_ok(12'h020, 32'h60);
       repeat (4) @(posedge hclk);
       check(stops == stops_before && read_requests == requests_before,
             $sformatf("core reset at command point %0d: false request", point));
@@ -479,7 +687,13 @@
       check(stops == stops_before + 1, $sformatf("core reset at command point %0d: next command", point));
     end
 
-    // Bus reset in the middle of a command or a read, at several points
+    // Bus reset in the middle of a command or a read, at several points. The first one also
+    // clears BUS_ERROR and its enable bit.
+    expect_error(1'b0, 12'h800, 3'd2, "reserved read before the bus resets");
+    write_ok(12'h024, 32'h40);
+    repeat (2) @(posedge hclk);
+    #1;
+    check(ahb_irq, "irq before the bus resets");
     for (int point = 0; point < 12; point++) begin
       bit is_read;
       is_read = point % 2 == 1;
@@ -510,8 +724,10 @@
       requests_before = read_requests;
       starts_before = starts;
       stops_before = stops;
+      check(!ahb_irq, "irq after bus reset");
       read_expect(12'h004, 32'h0, "CTRL after bus reset");
       read_expect(12'h020, 32'h0, "no event from a bus reset");
+      read_expect(12'h024, 32'h0, "IRQ_ENABLE after bus reset");
       read_expect(12'h048, core_value(5'd2, 11'd0), $sformatf("core read after bus reset at point %0d", point));
       write_ok(12'h008, 32'h2);
       repeat (4) @(posedge hclk);
