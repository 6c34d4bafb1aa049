# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name even_clk -period 6666.7 [get_ports even_clk]
create_clock -name odd_clk -period 6666.7 [get_ports odd_clk]

# setup uncertainty is 3% of each period
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -setup 200 [get_clocks {even_clk odd_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift and the test-mode reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the ring banks have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
# every pin is driven and loaded by a buffer of the top placed next to it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interfaces
# budgets count from the mean clock arrival. the cycle leaves 776 ps after uncertainty. the top balances its
# tree to this block within the 100 ps block-wide skew, of which 80 ps fall inside the block, so 20 ps of
# offset between the two means is charged to the outside of every port.
set core_reference [at_mean_arrival core_clk]

# psum_* leave the output register for the channel pipeline register of the top, placed in the north
# channel above the pins. the shares of the 776 ps follow the whole path timed flat on the grade's first layout:
# the partition used 220 ps and the top's buffer, wire, setup, derate and offset 535 ps, which left 21 ps. the
# partition gets its use and half of that, 231 ps, and the top 545 ps. the hold side is the top register's 10 ps
# plus the offset.
set_output_delay {*}$core_reference -max 545 [get_ports {psum_*}]
set_output_delay {*}$core_reference -min -30 [get_ports {psum_*}]

# cfg_enable comes from the register file in the top region, up to four partitions away (about 700 um),
# and is registered at the pin. the same layout used 490 ps outside and 201 ps inside, 85 ps to spare:
# 532 ps outside and 244 ps inside.
set_input_delay {*}$core_reference -max 532 [get_ports cfg_enable]
set_input_delay {*}$core_reference -min -20 [get_ports cfg_enable]

# status_* leave flip-flops for the register file in the top region, the same distance back. there the
# partition used 186 ps and the top 549 ps, 42 ps to spare: 206 ps inside and 570 ps outside.
set_output_delay {*}$core_reference -max 570 [get_ports {status_*}]
set_output_delay {*}$core_reference -min -30 [get_ports {status_*}]

# scan_in carries no data in this mode, since scan_en holds every scan flip-flop on its functional input.
# the delay names the port's domain for the budget. the setup check is removed because shift times that
# path, and the hold check stays.
set_input_delay {*}$core_reference -max 355 [get_ports {scan_in*}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in*}]
# make exception-proofs shows that every load of scan_in is a scan input or a lockup latch
set_false_path -setup -from [get_ports {scan_in*}]

# lane interfaces
# the top's budget is 2.8 ns after laneN_clk at its pin. its south-channel buffer and wire add at most
# 150 ps on the way to this block's lane pins, and its lane clock reaches this block's clock pin through at
# most one buffer (100 ps), so data can also arrive 100 ps before the edge at this pin.
set_input_delay -clock even_clk -max 2950 [get_ports {even_data* even_valid even_marker}]
set_input_delay -clock even_clk -min -100 [get_ports {even_data* even_valid even_marker}]
set_input_delay -clock odd_clk -max 2950 [get_ports {odd_data* odd_valid odd_marker}]
set_input_delay -clock odd_clk -min -100 [get_ports {odd_data* odd_valid odd_marker}]

# resets
# the reset ports are asserted asynchronously. with test_mode at 0 the kept bypass cells let them reach only
# the clear pins of the reset synchronizers, and every path from them is bounded like a crossing. removal is
# left to the synchronizer. the zero input delay only names the domain of each port.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock even_clk 0 [get_ports even_rst_n]
set_input_delay -clock odd_clk 0 [get_ports odd_rst_n]
# make exception-proofs shows that each reset port reaches only its own synchronizer and its bypass
set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n even_rst_n odd_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n even_rst_n odd_rst_n}]

# scan outputs
# scan_out follows the last flip-flop of a chain, which keeps its functional data in this mode, and nothing
# outside samples it before shift, which times its setup. the zero output delay only names a domain.
set_output_delay -clock core_clk 0 [get_ports {scan_out*}]
# make exception-proofs shows that each scan_out is driven by the last flip-flop of a chain
set_false_path -setup -to [get_ports {scan_out*}]

# scan lockup latches
# a chain passes to another clock tree through a lockup latch, which the stitching after the first global
# placement adds, so the latches exist only from then on. in this mode scan_en is 0 and the latch to scan input
# path carries no data, but it joins two asynchronous clocks, so it keeps the crossings' bound and no hold check.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
  # make exception-proofs shows that each lockup latch takes a chain and drives only scan inputs
  set_max_delay -ignore_clock_latency 800 -from $scan_lockups
  set_false_path -hold -from $scan_lockups
}

# even_clk and odd_clk to core_clk
# gray write pointer bits, the flush acknowledge and the synchronized lane reset enter the first stage of a
# two-flop synchronizer. each bit is bounded at 800 ps, and hold is meaningless across the clocks.
set lane_to_core [get_pins {*u_sync_write_pointer.stage1*/D *u_sync_write_ack.stage1*/D *u_sync_lane_reset.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks {even_clk odd_clk}] -to $lane_to_core
set_false_path -hold -from [get_clocks {even_clk odd_clk}] -to $lane_to_core

# an elastic buffer word is read by the core side only after the synchronized write pointer shows it, so the
# storage to head path is a crossing qualified by the pointer, bounded like it.
set_max_delay -ignore_clock_latency 800 -from [get_cells {*_buffer.storage*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*_buffer.storage*}] -to [get_clocks core_clk]

# core_clk to even_clk and odd_clk
# gray read pointer bits and the flush request enter the first stage of a two-flop synchronizer.
set core_to_lane [get_pins {*u_sync_read_pointer.stage1*/D *u_sync_flush.stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $core_to_lane
set_false_path -hold -from [get_clocks core_clk] -to $core_to_lane
