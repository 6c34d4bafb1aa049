module breezeway_acs(core_clk, apb_clk, scan_en, apb_pwrite, apb_pwdata, apb_paddr, write_request);
  input core_clk;
  input apb_clk;
  input scan_en;
  input apb_pwrite;
  input apb_pwdata;
  input apb_paddr;
  input write_request;
  wire request_write;
  wire request_data;
  wire request_address;
  wire write_enable;
  wire write_data;
  wire write_clock;

  DFFHQNx1_ASAP7_75t_R \u_apb_bridge.request_write  (.CLK(apb_clk), .D(apb_pwrite), .QN(request_write));
  DFFHQNx1_ASAP7_75t_R \u_apb_bridge.request_data[0]  (.CLK(apb_clk), .D(apb_pwdata), .QN(request_data));
  DFFHQNx1_ASAP7_75t_R \u_apb_bridge.request_address[0]  (.CLK(apb_clk), .D(apb_paddr), .QN(request_address));
  SDFHx1_ASAP7_75t_R \u_register_file.command_write  (.CLK(core_clk), .D(request_write), .SE(scan_en), .SI(write_request),
    .QN(write_enable));

  // request data taken straight into a lag memory, whose write clock comes through its gate
  INVx1_ASAP7_75t_R data_inverter (.A(request_data), .Y(write_data));
  ICGx8DC_ASAP7_75t_L \slice[0].u_accumulator.bank[0].u_lag_memory.u_write_gate.u_icg  (.CLK(core_clk),
    .ENA(write_enable), .SE(scan_en), .GCLK(write_clock));
  fakeregfile_128x64 \slice[0].u_accumulator.bank[0].u_lag_memory.u_macro  (.wclk(write_clock), .wen_in(write_enable),
    .waddr_in({6'b000000, request_address}), .wdata_in({63'b0, write_data}), .wmask_in({64{1'b1}}));
endmodule
