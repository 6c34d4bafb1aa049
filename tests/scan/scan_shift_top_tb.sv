module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 8;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  // test_mode passes the released resets straight through the synchronizers
  breezeway_acs u_dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .lane0_clk    (clock),
    .lane0_rst_n  (1'b1),
    .lane0_data   (4'h0),
    .lane0_valid  (1'b0),
    .lane0_marker (1'b0),
    .lane1_clk    (clock),
    .lane1_rst_n  (1'b1),
    .lane1_data   (4'h0),
    .lane1_valid  (1'b0),
    .lane1_marker (1'b0),
    .lane2_clk    (clock),
    .lane2_rst_n  (1'b1),
    .lane2_data   (4'h0),
    .lane2_valid  (1'b0),
    .lane2_marker (1'b0),
    .lane3_clk    (clock),
    .lane3_rst_n  (1'b1),
    .lane3_data   (4'h0),
    .lane3_valid  (1'b0),
    .lane3_marker (1'b0),
    .lane4_clk    (clock),
    .lane4_rst_n  (1'b1),
    .lane4_data   (4'h0),
    .lane4_valid  (1'b0),
    .lane4_marker (1'b0),
    .lane5_clk    (clock),
    .lane5_rst_n  (1'b1),
    .lane5_data   (4'h0),
    .lane5_valid  (1'b0),
    .lane5_marker (1'b0),
    .lane6_clk    (clock),
    .lane6_rst_n  (1'b1),
    .lane6_data   (4'h0),
    .lane6_valid  (1'b0),
    .lane6_marker (1'b0),
    .lane7_clk    (clock),
    .lane7_rst_n  (1'b1),
    .lane7_data   (4'h0),
    .lane7_valid  (1'b0),
    .lane7_marker (1'b0),
    .apb_clk      (clock),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h000),
    .apb_pwdata   (32'h0000_0000),
    .readout_ready(1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
