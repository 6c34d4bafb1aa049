# the first lag memory in the netlist loses its read clock
0,/\.rclk([^)]*)/s//.rclk()/
