# Breezeway-ACS top level, 1,250 MHz grade: the release's limits with the grade's clocks.
kind = "block"
kit = "asap7"
cells = 28000                       # twice the planned 14,000 cells of the top's own logic

[timing]
max_delay_ns = 0.8                  # Gray pointer bits, 800 ps to the synchronizer; no crossing is bounded looser

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz on every clock port
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8                     # 1.25 GHz
uncertainty_ns = [0.010, 0.024]     # hold 10 ps, setup 3% of the period

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 6.6667                  # 150 MHz, lanes of a 300 MS/s ADC
uncertainty_ns = [0.010, 0.2]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["lane*_data", "lane*_valid", "lane*_marker"]
modes = ["func"]
input_ns = [0.0, 2.8]               # valid 2.8 ns after the lane clock at the block's pins
against = "pin"

[[timing.port]]
name = "readout_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail; each partition has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_block_cycles"       # FIGURE block_cycles from the workload run: core cycles for one block's four replays
max = 8192

[[goal]]
figure = "die_area_um2"             # 5:1 strip frozen with the RTL: the partitions' height, 12 um north and south channels at most
max = 97805
