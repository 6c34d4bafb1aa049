set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
set bank_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
    set bank_height [[$inst getMaster] getHeight]
  }
}
set banks [lsort -dictionary $banks]

# one column flush with the west core edge, so no short rows are left beside it
# mirrored about the y axis, so that the pins on the macro's west edge face the logic
set gap [expr {([$core dy] - [llength $banks] * $bank_height) / [llength $banks]}]
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {[$core yMin] + $gap / 2}]
foreach bank $banks {
  place_macro -macro_name $bank -location [list $x [expr {double($y) / $dbu}]] -orientation MY
  set y [expr {$y + $bank_height + $gap}]
}
