module bank_clock_count (
  input logic clk,
  input logic ce_in,
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  int  edges = 0;
  int  accesses = 0;
  int  cycles = 0;
  bit  reset_seen = 1'b0;
  wire counting = reset_seen && core_rst_n === 1'b1 && scan_en === 1'b0 && test_mode === 1'b0;

  always @(negedge core_rst_n) reset_seen = 1'b1;

  always @(posedge core_clk) begin
    if (counting) begin
      cycles++;
    end
  end

  // The netlist has no delays, so ce_in may already have moved in the time step of the edge. The value
  // sampled before the step is the one that the macro's setup check would see.
  always @(posedge clk) begin
    if (counting) begin
      edges++;
      if ($sampled(ce_in) === 1'b1) begin
        accesses++;
      end
    end
  end

  final begin
    $display("bank clock count %m: %0d edges %0d accesses %0d cycles", edges, accesses, cycles);
  end

endmodule

bind fakeram7_128x64 bank_clock_count u_clock_count (
  .clk       (clk),
  .ce_in     (ce_in),
  .core_clk  (breezeway_acs_tb.core_clk),
  .core_rst_n(breezeway_acs_tb.core_rst_n),
  .scan_en   (breezeway_acs_tb.scan_en),
  .test_mode (breezeway_acs_tb.test_mode)
);
