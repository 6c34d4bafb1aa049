source [file join [file dirname [info script]] figures.tcl]

report_figures 5_1_grt
