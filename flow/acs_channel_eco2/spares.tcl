source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. spare_cells groups.tcl]

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/spares.txt w]

# groups on a grid over the core, every logic cell within 20 um of one
set core [$block getCoreArea]
lassign [grid_points [$core xMin] [$core yMin] [$core xMax] [$core yMax] 20.0] columns rows points
puts $report "spares: $columns by $rows grid over the core, [llength $points] tiles"

remove_fillers
set ::spare_leaf_sinks [leaf_sinks core_clk]
set spares [place_groups $points [blocked_boxes [dbu 1.08]] spare $report]
legalize_spares $spares

source [file join [file dirname [info script]] .. spare_cells placed.tcl]
