module block_end_timing #(
  parameter int CHANNEL = 1
) ();

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] FRAME_SYNC = 16'hA5C3;

  int  core_edges = 0;
  int  lane_edge = -1;
  int  block_end = -1;
  int  header = -1;
  wire stopped = &breezeway_acs_tb.lane_done[2 * CHANNEL +: 2];

  always @(posedge breezeway_acs_tb.core_clk) begin
    core_edges++;
  end

  // the core edges counted before each lane edge of the channel, so the last one kept is the later lane's
  always @(posedge breezeway_acs_tb.lane_clk[2 * CHANNEL] or posedge breezeway_acs_tb.lane_clk[2 * CHANNEL + 1]) begin
    lane_edge = core_edges;
  end

  // At the falling edge the outputs hold what the last rising edge gave them, so each event is counted at the
  // rising edge that set it. The frame of the block before the last ends well before the lanes stop.
  always @(negedge breezeway_acs_tb.core_clk) begin
    if (stopped && block_end < 0 && breezeway_acs_tb.dut.status_block_end[CHANNEL] === 1'b1) begin
      block_end = core_edges;
    end
    if (stopped && block_end >= 0 && header < 0 && breezeway_acs_tb.readout_valid === 1'b1
        && breezeway_acs_tb.readout_data[63:48] == FRAME_SYNC && breezeway_acs_tb.readout_data[31:30] == 2'(CHANNEL)) begin
      header = core_edges;
    end
  end

  final begin
    if (lane_edge < 0 || block_end < 0 || header < 0) begin
      $display("block end timing: not measured, lane edge %0d, block end %0d, header %0d", lane_edge, block_end, header);
    end else begin
      $display("block end timing: seed %0d, %0d core cycles from the last lane edge to status_block_end, %0d to the header",
               breezeway_acs_tb.phase_seed, block_end - lane_edge, header - block_end);
    end
  end

endmodule

bind breezeway_acs_tb block_end_timing u_block_end_timing ();
