module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 2;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  // test_mode passes the released resets straight through the synchronizers
  acs_channel u_dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .even_clk   (clock),
    .even_rst_n (1'b1),
    .even_data  (4'h0),
    .even_valid (1'b0),
    .even_marker(1'b0),
    .odd_clk    (clock),
    .odd_rst_n  (1'b1),
    .odd_data   (4'h0),
    .odd_valid  (1'b0),
    .odd_marker (1'b0),
    .cfg_enable (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
