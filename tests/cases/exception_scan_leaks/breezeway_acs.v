module acs_channel(core_clk, scan_en, scan_in, scan_out, status_busy);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output status_busy;
endmodule

module breezeway_acs(core_clk, scan_en, scan_in, scan_out, status_busy);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output status_busy;
  wire [1:0] partition_scan_out;
  wire lockup_out;
  wire chain_out;
  wire flop_data;
  wire leaked_data;
  wire leaked_status;
  wire busy;

  acs_channel u_channel0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(partition_scan_out),
    .status_busy(busy));
  DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(core_clk), .D(partition_scan_out[0]), .Q(lockup_out));
  SDFHx1_ASAP7_75t_R \u_register_file.busy_cycles[0]  (.CLK(core_clk), .D(busy), .SE(scan_en), .SI(lockup_out),
    .QN(chain_out));
  INVx1_ASAP7_75t_R scan_port (.A(chain_out), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_port_1 (.A(partition_scan_out[1]), .Y(scan_out[1]));

  // lockup latch output taken as functional data
  BUFx2_ASAP7_75t_R leak_buffer (.A(lockup_out), .Y(leaked_data));
  DFFHQNx1_ASAP7_75t_R \u_register_file.ctrl[0]  (.CLK(core_clk), .D(leaked_data), .QN(flop_data));

  // partition scan_out taken as functional data
  INVx1_ASAP7_75t_R leak_inverter (.A(partition_scan_out[1]), .Y(leaked_status));
  DFFHQNx1_ASAP7_75t_R \u_register_file.status[0]  (.CLK(core_clk), .D(leaked_status), .QN(status_busy));
endmodule
