set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set bank_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getSite] ne "NULL"} {
    set site [$master getSite]
  }
  # every flip-flop is sized as the scan flip-flop that replaces it after the floorplan
  if {[regexp {^DFF\w*x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend bank_heights [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]

# the ring banks stand in one column on the west side, with a halo between them
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set column [expr {[tcl::mathop::+ {*}$bank_heights] + 2 * $halo * [llength $bank_heights]}]
if {$height < $column} {
  set height $column
}

set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# the flow takes exactly one way of sizing the core, and these areas replace the utilization
unset ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2 (flip-flops at scan area), macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]
