diff -ruN a/rtl/channel/acs_channel.sv b/rtl/channel/acs_channel.sv
--- a/rtl/channel/acs_channel.sv
+++ b/rtl/channel/acs_channel.sv
@@ -109,7 +109,8 @@
     .head_sample (even_sample),
     .head_valid  (even_sample_valid),
     .head_marker (even_head_marker),
-    .in_reset    (even_in_reset)
+    .in_reset    (even_in_reset),
+    .test_mode   (test_mode)
   );
 
   acs_elastic_buffer u_odd_buffer (
@@ -125,7 +126,8 @@
     .head_sample (odd_sample),
     .head_valid  (odd_sample_valid),
     .head_marker (odd_head_marker),
-    .in_reset    (odd_in_reset)
+    .in_reset    (odd_in_reset),
+    .test_mode   (test_mode)
   );
 
   acs_deskew u_deskew (
diff -ruN a/rtl/channel/acs_elastic_buffer.sv b/rtl/channel/acs_elastic_buffer.sv
--- a/rtl/channel/acs_elastic_buffer.sv
+++ b/rtl/channel/acs_elastic_buffer.sv
@@ -12,12 +12,13 @@
   output logic [3:0] head_sample,
   output logic       head_valid,
   output logic       head_marker,
-  output logic       in_reset
+  output logic       in_reset,
+
+  input  logic       test_mode
 );
 
   localparam int DEPTH = 32;
 
-  logic [5:0]            input_word;
   logic                  input_open;
   logic [DEPTH-1:0][5:0] storage;
   logic [5:0]            write_binary;
@@ -69,15 +70,16 @@
   assign full = write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]};
   assign push = input_open && write_open && !full;
 
+  // no push on the first edge after a lane reset, when a flush on its way may not yet have
+  // cleared a pointer that has held its power-up state
   always_ff @(posedge lane_clk) begin
-    input_word <= {lane_marker, lane_valid, lane_sample};
-    input_open <= write_open;
+    input_open <= lane_rst_n;
   end
 
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
     always_ff @(posedge lane_clk) begin
       if (push && write_binary[4:0] == entry) begin
-        storage[entry] <= input_word;
+        storage[entry] <= {lane_marker, lane_valid, lane_sample};
       end
     end
   end
@@ -207,8 +209,10 @@
   assign head_marker = head_word[5];
 
   // pointer checks
-  // checks start after time zero, before which a simulator may see a clock edge from the start state
-  write_gray_step: assert property (@(posedge lane_clk) disable iff (!lane_rst_n || $realtime == 0) flush_synced || ((write_gray ^ write_gray_next) & ((write_gray ^ write_gray_next) - 1'b1)) == '0);
+  // checks start after time zero, before which a simulator may see a clock edge from the start state.
+  // in test_mode the lane side takes no reset and every clock port carries the shift clock, so the
+  // write pointer is not checked there
+  write_gray_step: assert property (@(posedge lane_clk) disable iff (!lane_rst_n || test_mode || $realtime == 0) flush_synced || ((write_gray ^ write_gray_next) & ((write_gray ^ write_gray_next) - 1'b1)) == '0);
   read_gray_step: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) request || in_reset || ((read_gray ^ read_gray_next) & ((read_gray ^ read_gray_next) - 1'b1)) == '0);
   flush_in_reset: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) !flush || in_reset);
   pop_present: assert property (@(posedge clk) disable iff (!rst_n || $realtime == 0) !pop || head_present);
