source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. spare_cells groups.tcl]

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/spares.txt w]

# the partitions' extent, the top region east of them and the north channel above them
set west Inf
set east 0
set south Inf
set north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acs_channel"} {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
  }
}
set core [$block getCoreArea]

# the top region: a grid that keeps every logic cell within 40 um of a group
lassign [grid_points $east $south [$core xMax] $north 40.0] columns rows points
puts $report "spares: $columns by $rows grid over the top region, [llength $points] tiles"

# the north channel: groups on its centre line at 68 um or less, over the length whose rows hold logic
set first Inf
set last 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$box yMin] >= $north && ![$master isBlock] && [$master getType] eq "CORE"} {
    set first [expr {min($first, [$box xMin])}]
    set last [expr {max($last, [$box xMax])}]
  }
}
set line [line_points $first $last [expr {($north + [$core yMax]) / 2}] 68.0]
puts $report [format "spares: %d groups on the north channel from %.3f to %.3f um" [llength $line] [microns $first] [microns $last]]

remove_fillers
set ::spare_leaf_sinks [leaf_sinks core_clk]
set boxes [blocked_boxes [dbu 1.08]]
set spares [place_groups $points $boxes spare_top $report]
lappend spares {*}[place_groups $line $boxes spare_north $report]
legalize_spares $spares

source [file join [file dirname [info script]] .. spare_cells placed.tcl]
