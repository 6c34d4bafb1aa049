source [file join [file dirname [info script]] .. common check_helpers.tcl]

# utilization as the flow measured it after global placement, before timing repair
set report [open $::env(REPORTS_DIR)/3_3_utilization.txt]
set utilization [string trim [read $report]]
close $report
figure utilization_pct [format %.1f $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
  fault "utilization is [format %.1f $utilization]%, not within 1 point of $::env(CORE_UTILIZATION)%"
}

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline taller than wide
figure die_um [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
if {[$die dy] <= [$die dx]} {
  fault "the outline is not taller than wide"
}

check_keepouts $block $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)

# lanes on the south edge, even west of odd; the drain, register and clock ports mid-north
check_side even_* south
check_side odd_* south
lassign [port_x_range even_*] even_west even_east
lassign [port_x_range odd_*] odd_west odd_east
if {$even_east >= $odd_west} {
  fault "even lane ports are not west of the odd lane ports"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach pattern {psum_* cfg_* status_* core_clk core_rst_n} {
  check_side $pattern north
  lassign [port_x_range $pattern] west east
  if {$west < $middle - [$die dx] / 4 || $east > $middle + [$die dx] / 4} {
    fault "$pattern ports leave the middle half of the north edge"
  }
}

# ring banks in one column at the west core edge, pins toward the logic
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr banks
  set box [[$inst getBBox] getBox]
  if {[$box xMin] != [$core xMin]} {
    fault "bank [$inst getName] is not at the west core edge"
  }
  if {![pins_face $inst [$core xMax] [$box yCenter]]} {
    fault "bank [$inst getName] ([$inst getOrient]) turns its pins away from the logic"
  }
}
figure banks $banks
if {$banks != 4} {
  fault "$banks ring banks, not 4"
}

check_layers $block M5 M5

# chains: one for each scan_in bit, all scan flip-flops, balanced
set lengths [trace_chains $block]
figure scan_chains [llength $lengths]
figure chain_lengths $lengths
if {[llength $lengths] != [llength [ports_matching scan_in*]] || [llength $lengths] != 2} {
  fault "[llength $lengths] chains, not 2"
}
if {[llength $lengths] > 1 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.1 * [tcl::mathfunc::max {*}$lengths]} {
  fault "chain lengths $lengths differ by more than a tenth"
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *u_reset_sync* [$inst getName]]} {
    fault "[$inst getName] is a plain flip-flop outside the reset synchronizers"
  }
}

finish_checks "floorplan check of $::env(DESIGN_NAME)"
