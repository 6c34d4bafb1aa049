# channels 0 to 3 west to east, on the south channel that the outline left
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set x [expr {double([$core xMin]) / $dbu}]
set y $::south_channel
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acs_channel"} {$inst getName} else continue}]] {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $::partition_gap}]
}
