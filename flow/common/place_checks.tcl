set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints as written (the synthesis copy), since the flow's canonical copy drops what matches nothing
sta::redirect_string_begin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing} $line]} {
    lappend faults "constraint: [string trim $line]"
  }
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [sta::redirect_string_end]
if {[regexp {There are (\d+) unconstrained endpoints} $messages -> count]} {
  lappend faults "$count unconstrained endpoints, such as [lrange [split [string trim $messages] \n] 1 5]"
}

check_placement -verbose

# macros: fixed, on the manufacturing grid, inside the core and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst getBBox] getBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$core contains $box]} {
    lappend faults "macro [$inst getName] is outside the core"
  }
  foreach other $macros {
    if {[$box overlaps [[$other getBBox] getBox]]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts "place check: $fault"
  }
  error "place checks: [llength $faults] faults"
}
puts "place checks: constraints, macros and supplies clean"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
