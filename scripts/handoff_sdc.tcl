source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set source_file $::env(HANDOFF_SDC_SOURCE)
set output_file $::env(HANDOFF_SDC_OUTPUT)
set report_file $::env(HANDOFF_SDC_REPORT)
file delete $report_file
set report_lines {}

proc report {text} {
  lappend ::report_lines $text
  puts $text
}

# the router does not flush its output at exit, so the verdict also goes to a report file, closed before exit
proc write_report {} {
  set file [open $::report_file w]
  puts $file [join $::report_lines \n]
  close $file
  flush stdout
}

proc fail {text} {
  report "FAIL $text"
  write_report
  exit 1
}

read_db $results/6_final.odb
read_spef $results/6_final.spef

# the reference pins are those that the constraints choose on the final trees, as in the final report
set ::clock_tree_built 1
read_sdc $source_file

set input [open $source_file]
set lines [split [string trimright [read $input] \n] \n]
close $input

# the budget helper is sourced from outside the project, so its two effects are written out: propagated
# clocks, and each reference as the clock and the register clock pin it resolves to
set references {}
set copy {}
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      fail "$source_file sources $file"
    }
    lappend copy "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    lassign [at_mean_arrival $clock] clock_option clock_name pin_option pin
    if {$pin_option ne "-reference_pin"} {
      fail "no reference pin for $clock on the final layout"
    }
    dict set references "{*}\$$name" "-clock $clock_name -reference_pin \[get_pins {[get_full_name $pin]}\]"
    continue
  }
  lappend copy [string map $references $line]
}

# nothing may be left that reads a file or a setting of the flow
set pattern {\ysource\y|\yinclude\y|at_mean_arrival|mean_clock_arrival|clock_tree_built|::env|\{\*\}\$}
foreach line $copy {
  if {![regexp {^\s*#} $line] && [regexp $pattern $line]} {
    fail "cannot write a standalone copy of $source_file: $line"
  }
}

set output [open $output_file w]
puts $output "# written by scripts/handoff_sdc.tcl from constraints/[file tail $source_file] and the final layout of $::env(DESIGN_NAME)"
puts $output [join $copy \n]
close $output
report "wrote $output_file: [dict size $references] references resolved"
dict for {name words} $references {
  report "  $name -> $words"
}
write_report
