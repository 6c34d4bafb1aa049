source [file join [file dirname [info script]] .. common check_helpers.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set limit [expr {12 * $dbu}]

# the 5:1 strip
set ratio [expr {double([$die dx]) / [$die dy]}]
figure die_um [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
figure aspect [format %.3f $ratio]
if {abs($ratio - 5.0) > 0.05} {
  fault "the strip is [format %.2f $ratio]:1, not 5:1"
}

# partitions west to east in channel order, with channels and gaps of at most 12 um
set previous NULL
for {set channel 0} {$channel < 4} {incr channel} {
  set box [[[$block findInst u_channel$channel] getBBox] getBox]
  set north [expr {[$die yMax] - [$box yMax]}]
  set south [expr {[$box yMin] - [$die yMin]}]
  if {$north > $limit || $south > $limit} {
    fault "u_channel$channel leaves a north channel of [microns $north] um and a south one of [microns $south] um"
  }
  if {$previous ne "NULL"} {
    set gap [expr {[$box xMin] - [$previous xMax]}]
    if {$gap <= 0 || $gap > $limit} {
      fault "u_channel$channel is [microns $gap] um east of u_channel[expr {$channel - 1}]"
    }
  }
  set previous $box
  dict set partitions $channel $box
}
figure north_channel_um [microns [expr {[$die yMax] - [[dict get $partitions 0] yMax]}]]
figure south_channel_um [microns [expr {[[dict get $partitions 0] yMin] - [$die yMin]}]]
set region_west [[dict get $partitions 3] xMax]

check_keepouts $block $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)

# lag-memory slices in the top region, in channel order, each bank's pins toward its accumulator
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {^[^\[]*\[(\d+)} [$inst getName] -> channel]} {
    dict lappend slices $channel $inst
  }
}
set previous_centre 0
foreach channel [lsort -integer [dict keys $slices]] {
  set centre 0.0
  foreach inst [dict get $slices $channel] {
    set centre [expr {$centre + [[[$inst getBBox] getBox] xCenter]}]
  }
  set centre [expr {$centre / [llength [dict get $slices $channel]]}]
  if {$centre <= $previous_centre} {
    fault "the slice of channel $channel is not east of the one before"
  }
  set previous_centre $centre
  foreach inst [dict get $slices $channel] {
    set box [[$inst getBBox] getBox]
    if {[$box xMin] < $region_west} {
      fault "[$inst getName] is not in the top region"
    }
    if {![pins_face $inst $centre [$box yCenter]]} {
      fault "[$inst getName] ([$inst getOrient]) turns its pins away from its accumulator"
    }
  }
}
figure lag_memory_slices [dict size $slices]
if {[dict size $slices] != 4} {
  fault "[dict size $slices] lag-memory slices, not 4"
}

# lanes below their partition, even west of odd; readout at the east end of the north edge; APB and core on the east edge
for {set lane 0} {$lane < 8} {incr lane} {
  check_side lane${lane}_* south
  set box [dict get $partitions [expr {$lane / 2}]]
  lassign [port_x_range lane${lane}_*] west east
  if {$west < [$box xMin] || $east > [$box xMax]} {
    fault "lane $lane ports are not below u_channel[expr {$lane / 2}]"
  }
}
for {set lane 0} {$lane < 8} {incr lane 2} {
  if {[lindex [port_x_range lane${lane}_*] 1] >= [lindex [port_x_range lane[expr {$lane + 1}]_*] 0]} {
    fault "lane $lane ports are not west of lane [expr {$lane + 1}]"
  }
}
check_side readout_* north
if {[lindex [port_x_range readout_*] 0] < $region_west} {
  fault "readout ports leave the east end of the north edge"
}
foreach pattern {apb_* core_clk core_rst_n} {
  check_side $pattern east
}

check_layers $block M7 M9

# eight chains, each through one partition chain
set lengths [trace_chains $block]
figure scan_chains [llength $lengths]
figure chain_lengths $lengths
if {[llength $lengths] != 8} {
  fault "[llength $lengths] chains, not 8"
}

finish_checks "floorplan check of $::env(DESIGN_NAME)"
