source [file join [file dirname [info script]] figures.tcl]

# the extraction is read once for each corner, as sign-off reads it
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
report_figures 6_final
