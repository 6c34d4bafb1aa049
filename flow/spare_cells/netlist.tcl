# the netlist of a database ahead of fill, for flat timing with the other level
read_db $::env(ECO_INPUT)
write_verilog $::env(ECO_OUTPUT)
