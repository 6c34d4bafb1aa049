s/^create_clock -name core_clk -period 800 /create_clock -name core_clk -period 720 /
