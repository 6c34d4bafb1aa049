# the partition's port is cfg_enable, so the read-back must fail on the input delay below
create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name even_clk -period 7272.7 [get_ports even_clk]
create_clock -name odd_clk -period 7272.7 [get_ports odd_clk]
set_propagated_clock [all_clocks]

set_input_delay -clock core_clk -max 620 [get_ports cfg_enabled]
set_input_delay -clock core_clk -min -20 [get_ports cfg_enabled]
