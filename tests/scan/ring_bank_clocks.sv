module ring_bank_clock_watch (
  input logic shift_clock,
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_AFTER = 64;

  int shift_edges = 0;
  int bank_edges = 0;
  bit failed = 1'b0;

  always @(posedge shift_clock) shift_edges++;
  always @(posedge clk) bank_edges++;

  // the bank's clock gate is open while scan_en is 1, and the netlist has no delays
  always @(negedge shift_clock) begin
    if (!failed && bank_edges != shift_edges) begin
      failed = 1'b1;
      $error("%m: clk rose %0d times in %0d shift edges", bank_edges, shift_edges);
    end else if (!failed && shift_edges == REPORT_AFTER) begin
      $display("ring bank clocks: %m: clk rose on each of the first %0d shift edges", REPORT_AFTER);
    end
  end

endmodule

bind fakeram7_128x64 ring_bank_clock_watch u_bank_clock_watch (
  .shift_clock(scan_shift_top_tb.clock),
  .clk        (clk)
);
