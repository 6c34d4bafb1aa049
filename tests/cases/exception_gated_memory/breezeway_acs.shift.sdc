# every clock port carries the tester's clock in this mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# request words toward the core, which must reach no capture but unused D pins in this mode
set_max_delay -ignore_clock_latency 800 -from [get_cells {*u_apb_bridge.request_address* *u_apb_bridge.request_write* *u_apb_bridge.request_data*}] -to [get_clocks core_clk]
