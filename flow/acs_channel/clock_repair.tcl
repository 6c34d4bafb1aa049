source [file join [file dirname [info script]] .. common clock_leaves.tcl]
source [file join [file dirname [info script]] .. common figures.tcl]

hang_macro_clocks core_clk

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures 4_cts
