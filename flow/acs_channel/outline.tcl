set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the outline was frozen with the RTL at 1,694 sites by 442 rows: 52% utilization from the first synthesis at
# 512 lags, with every flip-flop at the scan flip-flop's area and the banks in one column on the west side
set sites 1694
set rows 442

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getSite] ne "NULL"} {
    set site [$master getSite]
  }
  if {[regexp {^DFF\w*x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set width [expr {$sites * double([$site getWidth]) / $dbu}]
set height [expr {$rows * double([$site getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# the flow takes exactly one way of sizing the core, and these areas replace the utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
unset ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2 (flip-flops at scan area), macros %.1f um2, core %.3f x %.2f um, %.1f%% of it" \
  $cell_area $macro_area $width $height $utilization]
