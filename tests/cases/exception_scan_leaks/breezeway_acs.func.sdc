# scan shift and the test-mode reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# a partition's scan_out joins the top's part of its chain, so it carries no data in this mode
set_false_path -setup -through [get_pins {u_channel*/scan_out*}]

# the latch to scan input path carries no data in this mode
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
  set_max_delay -ignore_clock_latency 800 -from $scan_lockups
  set_false_path -hold -from $scan_lockups
}
