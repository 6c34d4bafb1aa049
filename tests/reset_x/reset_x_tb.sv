module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam real CORE_PERIOD_NS = 0.88889;
  localparam real LANE_PERIOD_NS = 7.2727;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_INPUT_DELAY_NS = 4.5;
  localparam real ASSERT_NS = 0.5;
  localparam real CLOCKS_NS = 1.0;
  localparam real PROPAGATE_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam real SETTLE_NS = 100.0;
  localparam real IDLE_NS = 2000.0;
  localparam int READY_TIMEOUT_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  logic             core_clk = 1'b0;
  logic             core_rst_n;
  logic [LANES-1:0] lane_clk = '0;
  logic [LANES-1:0] lane_rst_n;
  logic             apb_clk = 1'b0;
  logic             apb_rst_n;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic [63:0]      readout_data;
  logic             readout_valid;
  logic             readout_last;
  logic [7:0]       scan_out;

  logic             checking = 1'b0;
  int               unknown_count = 0;
  int               failures = 0;
  int               core_edges = 0;
  int               apb_edges = 0;
  int               lane_edges = 0;
  int               reads = 0;

  breezeway_acs u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane_clk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_data   (4'h0),
    .lane0_valid  (1'b0),
    .lane0_marker (1'b0),
    .lane1_clk    (lane_clk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_data   (4'h0),
    .lane1_valid  (1'b0),
    .lane1_marker (1'b0),
    .lane2_clk    (lane_clk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_data   (4'h0),
    .lane2_valid  (1'b0),
    .lane2_marker (1'b0),
    .lane3_clk    (lane_clk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_data   (4'h0),
    .lane3_valid  (1'b0),
    .lane3_marker (1'b0),
    .lane4_clk    (lane_clk[4]),
    .lane4_rst_n  (lane_rst_n[4]),
    .lane4_data   (4'h0),
    .lane4_valid  (1'b0),
    .lane4_marker (1'b0),
    .lane5_clk    (lane_clk[5]),
    .lane5_rst_n  (lane_rst_n[5]),
    .lane5_data   (4'h0),
    .lane5_valid  (1'b0),
    .lane5_marker (1'b0),
    .lane6_clk    (lane_clk[6]),
    .lane6_rst_n  (lane_rst_n[6]),
    .lane6_data   (4'h0),
    .lane6_valid  (1'b0),
    .lane6_marker (1'b0),
    .lane7_clk    (lane_clk[7]),
    .lane7_rst_n  (lane_rst_n[7]),
    .lane7_data   (4'h0),
    .lane7_valid  (1'b0),
    .lane7_marker (1'b0),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .readout_data (readout_data),
    .readout_valid(readout_valid),
    .readout_last (readout_last),
    .readout_ready(1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // clocks, with a different phase on every lane
  initial begin
    #(CLOCKS_NS);
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #(CLOCKS_NS + APB_PERIOD_NS / 4);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      #(CLOCKS_NS + 0.83 * lane);
      forever #(LANE_PERIOD_NS / 2) lane_clk[lane] = ~lane_clk[lane];
    end

    always @(posedge lane_clk[lane]) begin
      check($sformatf("lane%0d_clk", lane));
      lane_edges += checking;
    end
  end

  // outputs at every edge, as a receiving register would capture them
  task automatic check(input string clock);
    if (!checking) begin
      return;
    end
    if ($isunknown({readout_valid, readout_last, apb_pready, apb_pslverr, scan_out})) begin
      report(clock, "a control output");
    end
    if (readout_valid === 1'b1 && $isunknown(readout_data)) begin
      report(clock, "readout_data while readout_valid");
    end
    if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
      report(clock, "apb_prdata as a read completes");
    end
  endtask

  function automatic void report(input string clock, input string what);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("%t %s: %s unknown (readout_valid %b, readout_last %b, apb_pready %b, apb_pslverr %b, scan_out %b)",
               $realtime, clock, what, readout_valid, readout_last, apb_pready, apb_pslverr, scan_out);
    end
  endfunction

  always @(posedge core_clk) begin
    check("core_clk");
    core_edges += checking;
  end

  always @(posedge apb_clk) begin
    check("apb_clk");
    apb_edges += checking;
  end

  task automatic apb_read(input logic [11:0] address);
    int cycles;

    @(posedge apb_clk);
    #(APB_INPUT_DELAY_NS);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #(APB_INPUT_DELAY_NS);
    apb_penable = 1'b1;

    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < READY_TIMEOUT_CYCLES);
    if (apb_pready !== 1'b1) begin
      $error("read of 0x%03h: no apb_pready in %0d cycles", address, READY_TIMEOUT_CYCLES);
      failures++;
    end

    #(APB_INPUT_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    reads++;
  endtask

  // registers must start unknown, or the run proves nothing
  initial begin
    #(ASSERT_NS / 2);
    if (!$isunknown(readout_valid)) begin
      $error("readout_valid is %b before the first clock edge, so registers did not start unknown", readout_valid);
      failures++;
    end
  end

  // resets start unknown and are asserted before the clocks start, because a reset that is low from time zero gives
  // the asynchronous synchronizer stages no edge, and an unknown reset in an if statement takes the functional branch
  initial begin
    #(ASSERT_NS);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    lane_rst_n = '0;

    // outputs are checked from here on, in reset too
    #(PROPAGATE_NS);
    checking = 1'b1;

    // release one domain at a time
    #(RESET_NS);
    core_rst_n = 1'b1;
    #3.1;
    apb_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      #1.7;
      lane_rst_n[lane] = 1'b1;
    end

    #(SETTLE_NS);

    // every mapped register once, then an unmapped address
    for (int address = 'h000; address <= 'h010; address += 4) begin
      apb_read(12'(address));
    end
    for (int address = 'h100; address < 'h140; address += 4) begin
      apb_read(12'(address));
    end
    apb_read(12'h800);

    #(IDLE_NS);

    if (core_edges == 0 || apb_edges == 0 || lane_edges == 0 || reads == 0) begin
      $error("nothing checked: %0d core, %0d APB and %0d lane edges, %0d reads", core_edges, apb_edges, lane_edges, reads);
    end else if (unknown_count > 0) begin
      $error("%0d clock edges saw an unknown output", unknown_count);
    end else if (failures == 0) begin
      $display("RESET-X PASS: %0d core, %0d APB and %0d lane edges, %0d register reads, no unknown output",
               core_edges, apb_edges, lane_edges, reads);
    end
    $finish;
  end

endmodule
