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

# The banks' pins are 24 nm squares on M4 at the edge, with the supply bars 48 nm inside it. Where an M3 or M5
# track falls close to a pin, the router drops a via into it whose enclosure meets those bars. Pin edges at
# 26 nm (mirrored west columns) and 32 nm (east columns) past a multiple of the common period of both track
# grids route clean, so each column moves there by less than a period, away from its neighbouring column.
set period 1
foreach layer {M3 M5} {
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set a $period
  set b $step
  while {$b > 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set period [expr {$period * $step / $a}]
}
set west_edge [expr {round(0.026 * $dbu)}]
set east_edge [expr {round(0.032 * $dbu)}]

foreach channel [lsort -integer [dict keys $slices]] {
  set west [expr {$region_west + $channel * $pitch}]
  set east [expr {$west + $pitch - $bank_width}]
  incr west [expr {($west_edge - ($west + $bank_width) % $period + $period) % $period}]
  incr east [expr {-(($east - $east_edge) % $period)}]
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
