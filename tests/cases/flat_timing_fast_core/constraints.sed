s/^create_clock -name core_clk -period 888\.89 /create_clock -name core_clk -period 800 /
