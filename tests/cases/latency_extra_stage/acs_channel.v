module acs_channel(core_clk, psum_data);
  input core_clk;
  output [0:0] psum_data;
  wire partial;
  wire sum;
  wire drain;
  wire result;

  DFFHQNx1_ASAP7_75t_R \u_correlator.g_engine[0].u_engine.partial[0][0][0]$_DFF_P_  (.QN(partial), .CLK(core_clk), .D(sum));
  INVx1_ASAP7_75t_R accumulate (.Y(sum), .A(partial));
  DFFHQNx1_ASAP7_75t_R \u_correlator.g_engine[0].u_engine.drain_data[0]$_DFF_P_  (.QN(drain), .CLK(core_clk), .D(partial));
  DFFHQNx1_ASAP7_75t_R \u_correlator.u_drain.psum_data[0]$_DFF_P_  (.QN(result), .CLK(core_clk), .D(drain));
  INVx1_ASAP7_75t_R port (.Y(psum_data[0]), .A(result));
endmodule
