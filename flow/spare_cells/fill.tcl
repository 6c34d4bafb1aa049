source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(ECO_INPUT)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
