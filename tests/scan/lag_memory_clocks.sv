module lag_memory_clock_watch (
  input logic shift_clock,
  input logic rclk,
  input logic wclk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_AFTER = 64;

  int shift_edges = 0;
  int read_edges = 0;
  int write_edges = 0;
  bit failed = 1'b0;

  always @(posedge shift_clock) shift_edges++;
  always @(posedge rclk) read_edges++;
  always @(posedge wclk) write_edges++;

  // the netlist has no delays, so both pins have risen by the falling edge of the same shift cycle
  always @(negedge shift_clock) begin
    if (!failed && (read_edges != shift_edges || write_edges != shift_edges)) begin
      failed = 1'b1;
      $error("%m: rclk rose %0d and wclk %0d times in %0d shift edges", read_edges, write_edges, shift_edges);
    end else if (!failed && shift_edges == REPORT_AFTER) begin
      $display("lag memory clocks: %m: rclk and wclk rose on each of the first %0d shift edges", REPORT_AFTER);
    end
  end

endmodule

bind fakeregfile_128x64 lag_memory_clock_watch u_clock_watch (
  .shift_clock(scan_shift_top_tb.clock),
  .rclk       (rclk),
  .wclk       (wclk)
);
