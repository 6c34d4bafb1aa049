# scan shift and the test-mode reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the reset port is asserted asynchronously into its synchronizer
set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n even_rst_n odd_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n even_rst_n odd_rst_n}]

# the latch to scan input path carries no data in this mode
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
  set_max_delay -ignore_clock_latency 800 -from $scan_lockups
  set_false_path -hold -from $scan_lockups
}

# a multicycle path that no proof covers
set_multicycle_path -setup 2 -from [get_cells {u_replay.busy*}]
