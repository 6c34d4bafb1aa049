# one slice a channel, west to east in channel order as the partitions are, so the partial-sum buses do not cross
# a slice is two columns of two banks with the accumulator between them, every bank's pins toward it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the first index in a bank's name is its channel
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"
      && [regexp {^[^\[]*\[(\d+)} [$inst getName] -> channel]} {
    dict lappend slices $channel [$inst getName]
    set bank [$inst getMaster]
  }
}
if {[dict size $slices] != 4} {
  error "lag-memory banks of [dict size $slices] channels found, not 4"
}

set region_west [expr {[[[$block findInst u_channel3] getBBox] xMax] + round(5.4 * $dbu)}]
set pitch [expr {([$core xMax] - $region_west) / [dict size $slices]}]
set bank_width [$bank getWidth]
set bank_height [$bank getHeight]
set bottom [[[$block findInst u_channel0] getBBox] yMin]

foreach channel [lsort -integer [dict keys $slices]] {
  set west [expr {$region_west + $channel * $pitch}]
  set east [expr {$west + $pitch - $bank_width}]
  foreach name [lsort -dictionary [dict get $slices $channel]] index {0 1 2 3} {
    if {$index < 2} {
      set x $west
      set orientation MY
    } else {
      set x $east
      set orientation R0
    }
    place_macro -macro_name $name -orientation $orientation \
      -location [list [expr {double($x) / $dbu}] [expr {double($bottom + ($index % 2) * $bank_height) / $dbu}]]
  }
}
