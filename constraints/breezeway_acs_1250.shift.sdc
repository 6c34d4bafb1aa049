# clocks
# every clock port carries the tester's shift clock in one phase, so the clocks are timed together
create_clock -name core_clk -period 10000 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane${lane}_clk -period 10000 [get_ports lane${lane}_clk]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# setup uncertainty is 3% of the period
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift, and the reset ports straight to the logic past the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the lag-memory banks have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interfaces
# the tester holds every port but scan_in and scan_out still during shift, and gives each 40% of the period.
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 4000 [get_ports {scan_in* readout_ready core_rst_n}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in* readout_ready core_rst_n}]
set_output_delay {*}$core_reference -max 4000 [get_ports {scan_out* readout_data* readout_valid readout_last}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out* readout_data* readout_valid readout_last}]

# apb_clk interface
set apb_reference [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_reference -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# lane interfaces
# with test_mode at 1 the lane resets drive the lane logic directly, so their delays name the lane clock
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_marker lane${lane}_rst_n]]
  set_input_delay -clock lane${lane}_clk -max 4000 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 0 $lane_inputs
}

# resets
# the tester holds every reset released for the whole shift, so the reset ports are constant in this mode
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n lane*_rst_n}]

# functional crossings
# scan_en routes every scan flip-flop's scan input in this mode, so the functional paths between the APB and
# core trees are never captured. they join flip-flops of different trees, whose skew would make their hold
# checks fail without guarding anything, so they keep the func mode's bounds and no hold check.
set apb_to_core [get_pins {*u_register_file.u_sync_*.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core
set request_words [get_cells {*u_apb_bridge.request_address* *u_apb_bridge.request_write* *u_apb_bridge.request_data*}]
set_max_delay -ignore_clock_latency 800 -from $request_words -to [get_clocks core_clk]
set_false_path -hold -from $request_words -to [get_clocks core_clk]
set core_to_apb [get_pins {*u_apb_bridge.u_sync_*.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $core_to_apb
set_false_path -hold -from [get_clocks core_clk] -to $core_to_apb
set response_words [get_cells {*u_register_file.response_*}]
set_max_delay -ignore_clock_latency 800 -from $response_words -to [get_clocks apb_clk]
set_false_path -hold -from $response_words -to [get_clocks apb_clk]
# each end's reset flag reaches the other end through its synchronizer's test-mode bypass, which test_mode
# opens in this mode; the flags hold still while the resets do, so these paths keep the bound of func mode too
set_max_delay -ignore_clock_latency 800 -from [get_cells {*u_apb_bridge.apb_reset_flag*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*u_apb_bridge.apb_reset_flag*}] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 800 -from [get_cells {*u_register_file.core_reset_flag*}] -to [get_clocks apb_clk]
set_false_path -hold -from [get_cells {*u_register_file.core_reset_flag*}] -to [get_clocks apb_clk]
