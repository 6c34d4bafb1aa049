source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] .. common clock_layers.tcl]

# rerouted nets can break the antenna rules again: each round repairs, legalizes the new cells alone, and routes
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna_start.log]
set lines [list "antenna: $violations nets break the rules after the gates and repairs"]
set round 0
while {$violations > 0 && $round < 3} {
  incr round
  set before [$block getInsts]
  remove_fillers
  global_route -start_incremental
  repair_antennas
  foreach inst $before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $before {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_antenna_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna_$round.log]
  lappend lines "antenna: round $round leaves $violations nets that break the rules"
}
check_placement
write_db $::env(ECO_OUTPUT)

# the router does not flush its output at exit, so the verdict goes into the report before it is closed
if {$violations > 0} {
  lappend lines "FAIL antenna: $violations nets still break the rules after $round rounds"
}
set report [open $::env(REPORTS_DIR)/eco1_antenna.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
flush stdout
if {$violations > 0} {
  exit 1
}
