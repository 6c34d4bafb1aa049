# the first ring bank in the partition netlist loses its clock
0,/\.clk([^)]*)/s//.clk()/
