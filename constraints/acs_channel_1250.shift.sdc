# clocks
# every clock port carries the tester's shift clock in one phase, so the clocks are timed together
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name even_clk -period 10000 [get_ports even_clk]
create_clock -name odd_clk -period 10000 [get_ports odd_clk]

# setup uncertainty is 3% of the period
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift, and the reset ports straight to the logic past the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the ring banks have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interfaces
# the tester holds every port but scan_in and scan_out still during shift. all ports get 4,500 ps outside,
# the top's 4,000 ps plus its wire to this block, which leaves more than 5 ns inside.
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 4500 [get_ports {scan_in* cfg_enable core_rst_n}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in* cfg_enable core_rst_n}]
set_output_delay {*}$core_reference -max 4500 [get_ports {scan_out* psum_* status_*}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out* psum_* status_*}]

# lane interfaces
# with test_mode at 1 the lane resets drive the lane logic directly, so their delays name the lane clock
set even_reference [at_mean_arrival even_clk]
set_input_delay {*}$even_reference -max 4500 [get_ports {even_data* even_valid even_marker even_rst_n}]
set_input_delay {*}$even_reference -min 0 [get_ports {even_data* even_valid even_marker even_rst_n}]
set odd_reference [at_mean_arrival odd_clk]
set_input_delay {*}$odd_reference -max 4500 [get_ports {odd_data* odd_valid odd_marker odd_rst_n}]
set_input_delay {*}$odd_reference -min 0 [get_ports {odd_data* odd_valid odd_marker odd_rst_n}]

# resets
# the tester holds every reset released for the whole shift, so the reset ports are constant in this mode
set_case_analysis 1 [get_ports {core_rst_n even_rst_n odd_rst_n}]

# functional crossings
# scan_en routes every scan flip-flop's scan input in this mode, so the functional paths between the core and
# lane trees are never captured. they join flip-flops of different trees, whose skew would make their hold
# checks fail without guarding anything, so they keep the func mode's bounds and no hold check.
set lane_to_core [get_pins {*u_sync_write_pointer.stage1*/D *u_sync_write_ack.stage1*/D *u_sync_lane_reset.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks {even_clk odd_clk}] -to $lane_to_core
set_false_path -hold -from [get_clocks {even_clk odd_clk}] -to $lane_to_core
set_max_delay -ignore_clock_latency 800 -from [get_cells {*_buffer.storage*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*_buffer.storage*}] -to [get_clocks core_clk]
set core_to_lane [get_pins {*u_sync_read_pointer.stage1*/D *u_sync_flush.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $core_to_lane
set_false_path -hold -from [get_clocks core_clk] -to $core_to_lane
