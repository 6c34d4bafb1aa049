diff -ruN a/rtl/channel/acs_correlator.sv b/rtl/channel/acs_correlator.sv
--- a/rtl/channel/acs_correlator.sv
+++ b/rtl/channel/acs_correlator.sv
@@ -80,6 +80,7 @@
   acs_ring_buffer u_ring (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .write_valid  (write_valid),
     .write_bank   (write_bank),
     .write_address(write_address),
diff -ruN a/rtl/channel/acs_ring_buffer.sv b/rtl/channel/acs_ring_buffer.sv
--- a/rtl/channel/acs_ring_buffer.sv
+++ b/rtl/channel/acs_ring_buffer.sv
@@ -1,6 +1,7 @@
 module acs_ring_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        write_valid,
   input  logic [1:0]  write_bank,
   input  logic [6:0]  write_address,
@@ -19,20 +20,36 @@
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     logic       chip_enable;
     logic [6:0] address;
+    logic       bank_clock;
 
     assign write_hit[bank] = write_valid && write_bank == bank;
     assign read_hit[bank] = read_valid && read_bank == bank;
     assign chip_enable = write_hit[bank] || read_hit[bank];
     assign address = write_hit[bank] ? write_address : read_address;
 
+    // a bank is clocked only in the cycles in which it is accessed
+    acs_memory_clock_gate u_bank_gate (
+      .clk        (clk),
+      .enable     (chip_enable),
+      .test_enable(scan_en),
+      .gated_clk  (bank_clock)
+    );
+
     acs_sram_sp u_bank (
-      .clk         (clk),
+      .clk         (bank_clock),
       .chip_enable (chip_enable),
       .write_enable(write_hit[bank]),
       .address     (address),
       .write_data  (write_data),
       .read_data   (bank_data[bank])
     );
+
+    // with scan_en low the gate passes an edge only when its enable was high before it
+    bank_clock_enabled: assert property (@(posedge bank_clock) disable iff (!rst_n || scan_en || $realtime == 0) chip_enable);
+
+    // the enable, and so the bank's clock, rises only for a write or a read that names this bank
+    bank_access_named: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0)
+      chip_enable |-> (write_valid && write_bank == bank) || (read_valid && read_bank == bank));
   end
 
   // read data returns one cycle after the access
