module acs_channel(core_clk, data, result);
  input core_clk;
  input data;
  output result;
  wire inverted;
  wire delayed;
  wire stored;

  INVx1_ASAP7_75t_SL u_invert (.Y(inverted), .A(data));
  BUFx2_ASAP7_75t_SL u_delay (.Y(delayed), .A(inverted));
  DFFHQNx1_ASAP7_75t_R u_store (.QN(stored), .CLK(core_clk), .D(delayed));
  INVx1_ASAP7_75t_L u_drive (.Y(result), .A(stored));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram7_128x64 u_bank (.clk(core_clk));
endmodule
