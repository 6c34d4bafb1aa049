# the placed netlist for the equivalence check, without the taps, which have no logic
read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_place.v
