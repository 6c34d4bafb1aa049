module acs_channel(core_clk, even_clk, odd_clk, core_rst_n, even_rst_n, odd_rst_n, scan_en, test_mode, scan_in, scan_out, status_busy);
  input core_clk;
  input even_clk;
  input odd_clk;
  input core_rst_n;
  input even_rst_n;
  input odd_rst_n;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output status_busy;
  wire reset_n;
  wire high;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire test_mode_n;
  wire core_reset_n;
  wire lane_out;
  wire busy_n;
  wire [3:0] lane_sync;
  wire [1:0] lane_reset_n;

  BUFx2_ASAP7_75t_R input1 (.A(core_rst_n), .Y(reset_n));
  TIEHIx1_ASAP7_75t_R tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_core.stage1$_DFF_PN0_  (.CLK(core_clk), .D(high), .QN(stage1_n),
    .RESETN(reset_n), .SETN(high));
  INVx1_ASAP7_75t_R stage1_inverter (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_core.stage2$_DFF_PN0_  (.CLK(core_clk), .D(stage1), .QN(stage2_n),
    .RESETN(reset_n), .SETN(high));
  INVx1_ASAP7_75t_R \u_reset_sync_core.u_bypass.u_invert  (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R \u_reset_sync_core.u_bypass.u_select  (.A1(test_mode), .A2(reset_n), .B1(test_mode_n),
    .B2(stage2_n), .Y(core_reset_n));

  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_even.stage1$_DFF_PN0_  (.CLK(even_clk), .D(high), .QN(lane_sync[0]),
    .RESETN(even_rst_n), .SETN(high));
  INVx1_ASAP7_75t_R even_inverter (.A(lane_sync[0]), .Y(lane_sync[1]));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_even.stage2$_DFF_PN0_  (.CLK(even_clk), .D(lane_sync[1]),
    .QN(lane_reset_n[0]), .RESETN(even_rst_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_odd.stage1$_DFF_PN0_  (.CLK(odd_clk), .D(high), .QN(lane_sync[2]),
    .RESETN(odd_rst_n), .SETN(high));
  INVx1_ASAP7_75t_R odd_inverter (.A(lane_sync[2]), .Y(lane_sync[3]));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync_odd.stage2$_DFF_PN0_  (.CLK(odd_clk), .D(lane_sync[3]),
    .QN(lane_reset_n[1]), .RESETN(odd_rst_n), .SETN(high));

  // a chain from core_clk into even_clk with no lockup latch
  SDFHx1_ASAP7_75t_R \u_even_buffer.write_gray[0]  (.CLK(even_clk), .D(core_reset_n), .SE(scan_en), .SI(scan_in[0]),
    .QN(lane_out));
  SDFHx1_ASAP7_75t_R \u_replay.busy  (.CLK(core_clk), .D(lane_out), .SE(scan_en), .SI(lane_out), .QN(scan_out[0]));

  // the reset port clearing a functional flip-flop past the synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_replay.busy_flag  (.CLK(core_clk), .D(lane_out), .QN(busy_n), .RESETN(reset_n),
    .SETN(high));
  INVx1_ASAP7_75t_R status (.A(busy_n), .Y(status_busy));
endmodule
