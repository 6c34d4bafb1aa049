source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)

read_db $results/6_final.odb
read_spef $results/6_final.spef

# the constraints without set_driving_cell, whose delay on the clock port would enter every arc of the view
set source [open $::env(FUNC_SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] {}]
close $source
set copy [open $results/views.sdc w]
puts $copy $constraints
close $copy

set ::clock_tree_built 1
read_sdc $results/views.sdc
set_propagated_clock [all_clocks]

# the view carries the latency of the tree inside the partition, and none from outside it
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $results/$::env(DESIGN_NAME)_$corner.lib

write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
