# Breezeway-ACS channel partition, 1,250 MHz grade: the release's limits with the grade's clocks.
# The partition's port budgets are derived from the top's and kept in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 52000                       # twice the planned 26,000 cells per partition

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
name = ["even_clk", "odd_clk"]
modes = ["func"]
period_ns = 6.6667                  # 150 MHz, lanes of a 300 MS/s ADC
uncertainty_ns = [0.010, 0.2]

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% per rail; the top has 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[goal]]
figure = "die_area_um2"             # outline frozen with the RTL: 52% utilization with every flip-flop at scan-flop area
max = 11377
