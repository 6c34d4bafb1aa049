# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane${lane}_clk -period 6666.7 [get_ports lane${lane}_clk]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# setup uncertainty is 3% of each period
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -setup 200 [get_clocks {lane*_clk}]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift and the test-mode reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set core_reference [at_mean_arrival core_clk]

# readout
set_output_delay {*}$core_reference -max 400 [get_ports {readout_data* readout_valid readout_last}]
set_output_delay {*}$core_reference -min 0 [get_ports {readout_data* readout_valid readout_last}]
set_input_delay {*}$core_reference -max 400 [get_ports readout_ready]
set_input_delay {*}$core_reference -min 0 [get_ports readout_ready]

# scan_in carries no data in this mode, since scan_en holds every scan flip-flop on its functional input.
# the delay names the port's domain for the budget. the setup check is removed because shift times that
# path, and the hold check stays.
set_input_delay {*}$core_reference -max 355 [get_ports {scan_in*}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in*}]
# make exception-proofs shows that every load of scan_in is a partition's scan_in or a scan input
set_false_path -setup -from [get_ports {scan_in*}]

# apb_clk interface
set apb_reference [at_mean_arrival apb_clk]
set_input_delay {*}$apb_reference -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_reference -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_reference -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_reference -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# lane interfaces
# the lane budget counts from the lane clock at the pin, not from its registers
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_marker]]
  set_input_delay -clock lane${lane}_clk -max 2800 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 0 $lane_inputs
}

# resets
# the reset ports are asserted asynchronously. with test_mode at 0 the kept bypass cells let them reach only
# the clear pins of the reset synchronizers, and every path from them is bounded like a crossing. removal is
# left to the synchronizer. the zero input delay only names the domain of each port.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock lane${lane}_clk 0 [get_ports lane${lane}_rst_n]
}
# make exception-proofs shows that each reset port reaches only its synchronizer, bypass and partition pins
set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# the partitions synchronize their own resets, so their reset pins are asynchronous ends of the same kind.
# make exception-proofs shows that each partition reset pin is driven by the reset port of its clock
set_max_delay -ignore_clock_latency 800 -to [get_pins {u_channel*/core_rst_n u_channel*/even_rst_n u_channel*/odd_rst_n}]
set_false_path -hold -to [get_pins {u_channel*/core_rst_n u_channel*/even_rst_n u_channel*/odd_rst_n}]

# apb_clk to core_clk
# the request toggle, the APB end's reset flag and the echo of the core end's flag enter the first stage of
# a two-flop synchronizer. each bit is bounded at 800 ps, and hold is meaningless across the clocks.
set apb_to_core [get_pins {*u_register_file.u_sync_*.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core

# the request words stay unchanged from the request toggle until the acknowledge returns, so the core end
# reads them only after the synchronized toggle. they are bounded like the toggle.
set request_words [get_cells {*u_apb_bridge.request_address* *u_apb_bridge.request_write* *u_apb_bridge.request_data*}]
set_max_delay -ignore_clock_latency 800 -from $request_words -to [get_clocks core_clk]
set_false_path -hold -from $request_words -to [get_clocks core_clk]

# the APB end's reset flag also reaches the core end through the test-mode bypass of its synchronizer, which
# case analysis cuts in this mode. its paths to core_clk are bounded alike in case a cut is lost.
set_max_delay -ignore_clock_latency 800 -from [get_cells {*u_apb_bridge.apb_reset_flag*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*u_apb_bridge.apb_reset_flag*}] -to [get_clocks core_clk]

# core_clk to apb_clk
# the acknowledge toggle, the core end's reset flag and the echo of the APB end's flag enter the first stage
# of a two-flop synchronizer.
set core_to_apb [get_pins {*u_apb_bridge.u_sync_*.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $core_to_apb
set_false_path -hold -from [get_clocks core_clk] -to $core_to_apb

# the response words stay unchanged from the acknowledge toggle until the next request, and the APB end reads
# them only after the synchronized toggle.
set response_words [get_cells {*u_register_file.response_*}]
set_max_delay -ignore_clock_latency 800 -from $response_words -to [get_clocks apb_clk]
set_false_path -hold -from $response_words -to [get_clocks apb_clk]

# the core end's reset flag and its test-mode bypass, as above
set_max_delay -ignore_clock_latency 800 -from [get_cells {*u_register_file.core_reset_flag*}] -to [get_clocks apb_clk]
set_false_path -hold -from [get_cells {*u_register_file.core_reset_flag*}] -to [get_clocks apb_clk]

# scan outputs
# scan_out follows the last flip-flop of a chain, which keeps its functional data in this mode, and nothing
# outside samples it before shift, which times its setup. the zero output delay only names a domain.
set_output_delay -clock core_clk 0 [get_ports {scan_out*}]
# make exception-proofs shows that each scan_out is driven by the last flip-flop of a chain
set_false_path -setup -to [get_ports {scan_out*}]

# a partition's scan_out joins the top's part of its chain, and its scan_in hangs on the top's scan_in, so
# these pins carry no data in this mode either
# make exception-proofs shows that each partition scan_out drives only scan inputs and lockup latches
set_false_path -setup -through [get_pins {u_channel*/scan_out*}]

# scan lockup latches
# a chain passes to another clock tree through a lockup latch, which the stitching after the first global
# placement adds, so the latches exist only from then on. in this mode scan_en is 0 and the latch to scan input
# path carries no data. one latch joins core_clk to apb_clk and the others join the top's core_clk tree to a
# partition's, so every latch keeps the crossings' bound and has no hold check.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
  # make exception-proofs shows that each lockup latch takes a chain and drives only scan inputs
  set_max_delay -ignore_clock_latency 800 -from $scan_lockups
  set_false_path -hold -from $scan_lockups
}
