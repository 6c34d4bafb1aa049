source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# one mode a session, since the modes' constraints cannot be loaded together
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# extraction of the routed wires, read for each corner as sign-off reads it
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    dict set slacks [$scene name] setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set slacks [$scene name] hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $slacks
}

proc missed {slacks} {
  foreach {scene checks} $slacks {
    if {[dict get $checks setup] < 0 || [dict get $checks hold] < 0} {
      return 1
    }
  }
  return 0
}

set spef $::env(RESULTS_DIR)/eco_$mode.spef
extract_routed $spef
set before [worst_slacks]

# a repair round only where this mode misses at a corner: resize and buffer, legalize the new and resized cells
# alone, and reroute the nets whose pins changed
set repaired 0
if {$::env(ECO_REPAIR) && [missed $before]} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: $mode mode changed [llength $changed] cells"

  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # every net that touches a new or resized cell loses its wires, so the router connects it afresh
  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_routed $spef
  set repaired 1
}

if {$::env(ECO_OUTPUT) ne ""} {
  write_db $::env(ECO_OUTPUT)
}

# figures of this mode after its round, and whether it meets setup and hold at every corner
set after [worst_slacks]
set report [open $::env(REPORTS_DIR)/eco_${mode}_$::env(ECO_STEP).txt w]
foreach {scene checks} $after {
  foreach check {setup hold} {
    set line [format "%-6s %-5s %-5s %8.1f ps" $mode $scene $check [dict get $checks $check]]
    if {$repaired} {
      append line [format "  (%.1f before repair)" [dict get $before $scene $check]]
    }
    puts $report $line
  }
}

# the router does not flush its output at exit, so the final verdict goes into the report before it is closed
set verdict ""
if {!$::env(ECO_REPAIR)} {
  if {[missed $after]} {
    set verdict "FAIL eco: $mode mode misses setup or hold on the final database"
  } else {
    set verdict "eco: $mode mode meets setup and hold at every corner on the final database"
  }
  puts $report $verdict
  puts $verdict
}
close $report
flush stdout
if {[string match FAIL* $verdict]} {
  exit 1
}
