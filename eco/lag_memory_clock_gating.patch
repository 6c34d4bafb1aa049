diff -ruN a/rtl/common/acs_memory_clock_gate.sv b/rtl/common/acs_memory_clock_gate.sv
--- /dev/null
+++ b/rtl/common/acs_memory_clock_gate.sv
@@ -0,0 +1,16 @@
+module acs_memory_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // ICGx8DC, because each gate drives one macro clock pin, which the engines' ICGx1 would slew too slowly
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK (clk),
+    .ENA (enable),
+    .SE  (test_enable),
+    .GCLK(gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/common/acs_regfile_2p.sv b/rtl/common/acs_regfile_2p.sv
--- a/rtl/common/acs_regfile_2p.sv
+++ b/rtl/common/acs_regfile_2p.sv
@@ -1,5 +1,6 @@
 module acs_regfile_2p (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -8,12 +9,30 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clock;
+  logic write_clock;
+
+  // each port is clocked only in the cycles in which its enable is asserted
+  acs_memory_clock_gate u_read_gate (
+    .clk        (clk),
+    .enable     (read_enable),
+    .test_enable(test_enable),
+    .gated_clk  (read_clock)
+  );
+
+  acs_memory_clock_gate u_write_gate (
+    .clk        (clk),
+    .enable     (write_enable),
+    .test_enable(test_enable),
+    .gated_clk  (write_clock)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk     (clk),
+    .rclk     (read_clock),
     .ren_in   (read_enable),
     .raddr_in (read_address),
     .rdata_out(read_data),
-    .wclk     (clk),
+    .wclk     (write_clock),
     .wen_in   (write_enable),
     .waddr_in (write_address),
     .wdata_in (write_data),
diff -ruN a/rtl/top/acs_accumulator.sv b/rtl/top/acs_accumulator.sv
--- a/rtl/top/acs_accumulator.sv
+++ b/rtl/top/acs_accumulator.sv
@@ -3,6 +3,7 @@
 (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        scan_en,
 
   input  logic                        beat_valid,
   input  logic [PAIR_BITS-1:0]        beat_pair,
@@ -63,6 +64,7 @@
 
     acs_regfile_2p u_lag_memory (
       .clk          (clk),
+      .test_enable  (scan_en),
       .read_enable  (bank_read_enable[k]),
       .read_address (bank_read_address[k]),
       .read_data    (bank_read_data[k]),
diff -ruN a/rtl/top/breezeway_acs.sv b/rtl/top/breezeway_acs.sv
--- a/rtl/top/breezeway_acs.sv
+++ b/rtl/top/breezeway_acs.sv
@@ -304,6 +304,7 @@
     acs_accumulator u_accumulator (
       .clk             (core_clk),
       .rst_n           (core_rst_n_sync),
+      .scan_en         (scan_en),
       .beat_valid      (beat_valid[c]),
       .beat_pair       (beat_pair[c]),
       .beat_data       (beat_data[c]),
