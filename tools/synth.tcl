set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# slow corner libraries, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]

# a black box's own views come from its flow, after this synthesis
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file rootname [file tail $lef]] ni $blackboxes} {
    read_lef -library $lef
  }
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set rtl_options [list -top $::env(DESIGN_NAME) -ignore_assertions]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)

# registers keep their names and are not merged, so the rtl equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

set_tie_cells -per_port \
  -high [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 1]] \
  -low [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 1]]

# the constraints source sign-off's helper for port budgets at the mean clock arrival
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# a level may ask for speed where its long adders would otherwise be built as ripple chains
set goal [expr {[info exists ::env(SYNTH_GOAL)] ? $::env(SYNTH_GOAL) : "balanced"}]

file delete -force $results/1_2_stages
synthesize -goal $goal -stages $results/1_2_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
write_register_record $reports/synth_registers.tsv

write_netlist $results/1_2_yosys.v
file copy -force $::env(SDC_FILE) $results/1_2_yosys.sdc
