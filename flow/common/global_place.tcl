source [file join [file dirname [info script]] scan_stitch.tcl]

# utilization is judged here, after global placement and before timing repair
source [file join [file dirname [info script]] check_helpers.tcl]
set report [open $::env(REPORTS_DIR)/3_3_utilization.txt w]
puts $report [format %.2f [utilization [ord::get_db_block]]]
close $report
