source [file join [file dirname [info script]] .. common clock_leaves.tcl]

# the tree routes on M4 and M5, far less resistive than the platform's estimate for clock wires
set_wire_rc -clock -layer M5

detach_macro_clocks fakeram7_128x64 clk
