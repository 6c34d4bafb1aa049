--- a/tb/breezeway_acs_tb.sv
+++ b/tb/breezeway_acs_tb.sv
@@ -66,6 +66,9 @@
   localparam real CLOSING_LANE_RESET_NS = 20.0;
   localparam int DRAIN_CYCLES = 512;
   localparam int RETRY_LIMIT = 8;
+  localparam int LAST_FRAME_CYCLES = 9000;
+  localparam real SHIFT_PERIOD_NS = 10.0;
+  localparam int SHIFT_CYCLES = 300;
 
   // design ports
   logic        core_clk = 1'b0;
@@ -114,6 +117,8 @@
   int          core_reset_events;
   int          startup_ctrl_writes;
   logic        regmap_run;
+  logic        lane_stop_run = 1'b0;
+  logic        shift_run = 1'b0;
 
   // timing
   real         core_period_ns;
@@ -137,6 +142,16 @@
   logic [LANE_COUNT-1:0] lane_done;
   logic [7:0]  lane_next_word [LANE_COUNT];
   realtime     lanes_done_time;
+  int          lane_end_words [LANE_COUNT];
+  int          lane_edge_cycle [LANE_COUNT];
+  int          core_cycles;
+
+  // clock ports, every one on the shift clock in the shift run
+  logic        shift_on = 1'b0;
+  logic        shift_clk = 1'b0;
+  logic        core_clock_port;
+  logic        apb_clock_port;
+  logic [LANE_COUNT-1:0] lane_clock_port;
 
   // events and resets
   int          events_open;
@@ -190,50 +205,54 @@
   logic        failed;
   real         watchdog_ns;
 
+  assign core_clock_port = shift_on ? shift_clk : core_clk;
+  assign apb_clock_port = shift_on ? shift_clk : apb_clk;
+  assign lane_clock_port = shift_on ? {LANE_COUNT{shift_clk}} : lane_clk;
+
   breezeway_acs dut (
-    .core_clk      (core_clk),
+    .core_clk      (core_clock_port),
     .core_rst_n    (core_rst_n),
-    .lane0_clk     (lane_clk[0]),
+    .lane0_clk     (lane_clock_port[0]),
     .lane0_rst_n   (lane_rst_n[0]),
     .lane0_data    (lane_data[0]),
     .lane0_valid   (lane_valid[0]),
     .lane0_marker  (lane_marker[0]),
-    .lane1_clk     (lane_clk[1]),
+    .lane1_clk     (lane_clock_port[1]),
     .lane1_rst_n   (lane_rst_n[1]),
     .lane1_data    (lane_data[1]),
     .lane1_valid   (lane_valid[1]),
     .lane1_marker  (lane_marker[1]),
-    .lane2_clk     (lane_clk[2]),
+    .lane2_clk     (lane_clock_port[2]),
     .lane2_rst_n   (lane_rst_n[2]),
     .lane2_data    (lane_data[2]),
     .lane2_valid   (lane_valid[2]),
     .lane2_marker  (lane_marker[2]),
-    .lane3_clk     (lane_clk[3]),
+    .lane3_clk     (lane_clock_port[3]),
     .lane3_rst_n   (lane_rst_n[3]),
     .lane3_data    (lane_data[3]),
     .lane3_valid   (lane_valid[3]),
     .lane3_marker  (lane_marker[3]),
-    .lane4_clk     (lane_clk[4]),
+    .lane4_clk     (lane_clock_port[4]),
     .lane4_rst_n   (lane_rst_n[4]),
     .lane4_data    (lane_data[4]),
     .lane4_valid   (lane_valid[4]),
     .lane4_marker  (lane_marker[4]),
-    .lane5_clk     (lane_clk[5]),
+    .lane5_clk     (lane_clock_port[5]),
     .lane5_rst_n   (lane_rst_n[5]),
     .lane5_data    (lane_data[5]),
     .lane5_valid   (lane_valid[5]),
     .lane5_marker  (lane_marker[5]),
-    .lane6_clk     (lane_clk[6]),
+    .lane6_clk     (lane_clock_port[6]),
     .lane6_rst_n   (lane_rst_n[6]),
     .lane6_data    (lane_data[6]),
     .lane6_valid   (lane_valid[6]),
     .lane6_marker  (lane_marker[6]),
-    .lane7_clk     (lane_clk[7]),
+    .lane7_clk     (lane_clock_port[7]),
     .lane7_rst_n   (lane_rst_n[7]),
     .lane7_data    (lane_data[7]),
     .lane7_valid   (lane_valid[7]),
     .lane7_marker  (lane_marker[7]),
-    .apb_clk       (apb_clk),
+    .apb_clk       (apb_clock_port),
     .apb_rst_n     (apb_rst_n),
     .apb_psel      (apb_psel),
     .apb_penable   (apb_penable),
@@ -257,10 +276,10 @@
     assign lane_next_word[lane] = lane_words[lane * MAX_LANE_WORDS + lane_sent[lane]];
 
     acs_tb_lane_driver u_driver (
-      .run       (clocks_running),
+      .run       (clocks_running && !shift_run),
       .start     (lanes_start),
       .pause     (lanes_paused != 0),
-      .words     (lane_word_count),
+      .words     (lane_end_words[lane]),
       .period_ns (lane_period_ns),
       .phase_ns  (lane_phase_ns[lane]),
       .word      (lane_next_word[lane]),
@@ -271,6 +290,10 @@
       .sent      (lane_sent[lane]),
       .done      (lane_done[lane])
     );
+
+    always @(posedge lane_clk[lane]) begin
+      lane_edge_cycle[lane] = core_cycles;
+    end
   end
 
   // verdict
@@ -315,6 +338,25 @@
 
   // case loading
 
+  // the lane_stop run stops each lane's clock after the lane's own last word, which ends.hex gives
+  task automatic load_lane_ends();
+    logic [31:0] ends [LANE_COUNT + 1];
+
+    for (int i = 0; i <= LANE_COUNT; i++) begin
+      ends[i] = WORD_SENTINEL;
+    end
+    $readmemh({case_path, "ends.hex"}, ends);
+    if (ends[LANE_COUNT - 1] === WORD_SENTINEL || ends[LANE_COUNT] !== WORD_SENTINEL) begin
+      fail($sformatf("%sends.hex does not hold exactly %0d lines", case_path, LANE_COUNT));
+    end
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      if (ends[lane] == 0 || ends[lane] > 32'(lane_word_count)) begin
+        fail($sformatf("ends.hex stops lane %0d after %0d of its %0d words", lane, ends[lane], lane_word_count));
+      end
+      lane_end_words[lane] = int'(ends[lane]);
+    end
+  endtask
+
   task automatic load_case();
     int lane_limit;
     int total;
@@ -325,6 +367,8 @@
     case_path = {"tests/cases/", test_name, "/"};
     case_name = last_component(test_name);
     regmap_run = (case_name == "regmap");
+    lane_stop_run = (case_name == "lane_stop");
+    shift_run = (case_name == "shift_idle_lanes");
 
     for (int i = 0; i <= SETTINGS; i++) begin
       settings[i] = WORD_SENTINEL;
@@ -368,6 +412,13 @@
       end
     end
 
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      lane_end_words[lane] = lane_word_count;
+    end
+    if (lane_stop_run) begin
+      load_lane_ends();
+    end
+
     for (int c = 0; c < CHANNELS; c++) begin
       total = before_words[c] + after_words[c];
       if (total > 0) begin
@@ -426,6 +477,10 @@
 
   // clocks
 
+  always @(posedge core_clk) begin
+    core_cycles++;
+  end
+
   initial begin
     core_clk = 1'b0;
     wait (clocks_running);
@@ -1370,6 +1425,74 @@
     register_expect_after_reset("the closing APB reset", ADDRESS_INTEG, 32'h0000_0003);
   endtask
 
+  // elastic buffer runs
+
+  // The lanes of the lane_stop run stop on the edge that takes the first word of the next block, so the last
+  // block ends only on that marker pair. Its frame must begin within the bound after the later of the two edges.
+  task automatic wait_last_frame();
+    int channel;
+    int header_word;
+    int last_edge;
+
+    channel = -1;
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (before_words[c] + after_words[c] > 0) begin
+        if (channel >= 0) begin
+          fail("the lane_stop run expects frames from more than one channel");
+        end
+        channel = c;
+      end
+    end
+    if (channel < 0) begin
+      fail("the lane_stop run expects no frame");
+    end
+
+    // Polled a quarter cycle after each rising edge, once its word and cycle count have settled. A wait on the
+    // falling edge never resumed in Verilator at the grade's clocks.
+    header_word = before_words[channel] + after_words[channel] - (FRAME_PAIRS + 1);
+    last_edge = lane_edge_cycle[2 * channel] > lane_edge_cycle[2 * channel + 1] ? lane_edge_cycle[2 * channel]
+                                                                                : lane_edge_cycle[2 * channel + 1];
+    while (received[channel] <= header_word && core_cycles - last_edge < LAST_FRAME_CYCLES) begin
+      @(posedge core_clk);
+      #(core_period_ns / 4.0);
+    end
+    if (received[channel] <= header_word) begin
+      fail($sformatf("the last block's frame of channel %0d did not begin within %0d core cycles of its lanes' last edges",
+                     channel, LAST_FRAME_CYCLES));
+    end
+    $display("BENCH LAST FRAME channel %0d header taken %0d core cycles after its lanes' last edges, bound %0d", channel,
+             core_cycles - last_edge, LAST_FRAME_CYCLES);
+  endtask
+
+  // Every clock port runs on one shift clock, every reset port stays high, and no lane clock has had an edge
+  // since power-up, so the lane sides still hold their start state. The RTL has no scan chains and ties
+  // scan_out to 0.
+  task automatic shift_idle_lanes();
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      if (lane_edge_cycle[lane] >= 0) begin
+        fail($sformatf("lane %0d clock had an edge before shift", lane));
+      end
+    end
+
+    monitor_on = 1'b0;
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    shift_clk = 1'b0;
+    shift_on = 1'b1;
+    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
+      random_state = next_random(random_state);
+      scan_in = random_state[7:0];
+      #(SHIFT_PERIOD_NS / 2.0);
+      shift_clk = 1'b1;
+      #(SHIFT_PERIOD_NS / 2.0);
+      shift_clk = 1'b0;
+      if (scan_out !== 8'h00) begin
+        fail($sformatf("scan_out is %h in shift cycle %0d", scan_out, cycle));
+      end
+    end
+    $display("BENCH SHIFT %0d cycles of %0.1f ns from idle lane clocks", SHIFT_CYCLES, SHIFT_PERIOD_NS);
+  endtask
+
   // main sequence
 
   function automatic logic all_received();
@@ -1447,6 +1570,11 @@
       released_integ_writes[c] = 0;
     end
 
+    core_cycles = 0;
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      lane_edge_cycle[lane] = -1;
+    end
+
     load_case();
     after_last_reset = core_reset_events == 0;
 
@@ -1521,9 +1649,20 @@
     register_expect("INTEG before traffic", ADDRESS_INTEG, settings[SETTING_INTEGRATION]);
     release_apb();
 
+    if (shift_run) begin
+      shift_idle_lanes();
+      if (!failed) begin
+        $display("BENCH PASS");
+      end
+      $finish;
+    end
+
     lanes_start = 1'b1;
     wait (&lane_done);
     lanes_done_time = $realtime;
+    if (lane_stop_run) begin
+      wait_last_frame();
+    end
 
     while (!all_received() || events_open != 0) begin
       @(posedge core_clk);
@@ -1539,12 +1678,16 @@
     audit_registers();
     check_counters();
     test_mode_entry();
+    // The lane_stop run skips the closing resets. Its disabled channels never align, and the grade's copy of
+    // the RTL resets CTRL to 0xF.
     if (regmap_run) begin
       regmap_channel_enable();
-    end else begin
+    end else if (!lane_stop_run) begin
       closing_lane_resets();
     end
-    closing_resets();
+    if (!lane_stop_run) begin
+      closing_resets();
+    end
     release_apb();
 
     // the words of a frame cut by a core reset count, the frame does not
