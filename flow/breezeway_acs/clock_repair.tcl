source [file join [file dirname [info script]] .. common clock_leaves.tcl]
source [file join [file dirname [info script]] .. common figures.tcl]

hang_macro_clocks core_clk

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# the trunk is judged on global routes, on M6 and M7, since estimates from the placement put it 100 ps early
set_routing_layers -clock M6-M7
global_route
estimate_parasitics -global_routing

# mean latency of the partitions' registers less that of the top's own, at the slow corner
proc latency_gap {} {
  set partitions [dict values [partition_latencies core_clk slow]]
  set partitions [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
  set top 0.0
  set count 0
  foreach {pin early late} [clock_arrivals core_clk slow] {
    set top [expr {$top + ($early + $late) / 2}]
    incr count
  }
  set top [expr {$top / $count}]
  puts [format "clock: partitions' registers at %.1f ps, the top's at %.1f ps" $partitions $top]
  expr {$partitions - $top}
}

# the branch of the top region is delayed to the partitions' latency by buffers ahead of its driver
set delay_cell BUFx4_ASAP7_75t_L
set head [get_pins clock_top_region/A]
set gap [latency_gap]
set step 0.0
set added 0
while {$gap > 0.6 * max($step, 10.0) && $added < 40} {
  set before $gap
  global_route -start_incremental
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $head \
    -buffer_name clock_top_delay -net_name clock_top_delay_output]
  detailed_placement
  global_route -end_incremental
  set head [get_pins [get_full_name $buffer]/A]
  estimate_parasitics -global_routing
  set gap [latency_gap]
  set step [expr {$before - $gap}]
  incr added
}
puts "clock: $added delay buffers on the branch of the top region, [format %.1f $gap] ps from the partitions' latency"

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_figures 4_cts
