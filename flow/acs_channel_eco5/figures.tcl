source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/figures_[file rootname [file tail $::env(ECO_OUTPUT)]].spef
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

# worst slack in ps over the given pins for one scene, setup (max) or hold (min)
proc worst_slack {pins scene delay} {
  set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return NaN
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

proc data_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "figures: no pin matches $pattern"
  }
  return $pins
}

set output [open $::env(ECO_OUTPUT) w]
puts $output "worst setup and hold slack (ps) at the data pins of each buffer's storage, open flag and word register"
foreach side {even odd} {
  foreach {label pattern} [list storage "u_${side}_buffer.storage*/D" open_flag "u_${side}_buffer.input_open*/D" \
      word_register "u_${side}_buffer.input_word*/D"] {
    set pins [data_pins $pattern]
    set line [format "%-4s %-13s %3d pins" $side $label [llength $pins]]
    foreach scene [sta::scenes] {
      set scene [$scene name]
      append line [format " | %s setup %7.1f hold %6.1f" $scene [worst_slack $pins $scene max] \
        [worst_slack $pins $scene min]]
    }
    puts $output $line
  }
}
foreach scene [sta::scenes] {
  puts $output [format "whole partition %s worst setup %.1f ps, worst hold %.1f ps" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $output
flush stdout
