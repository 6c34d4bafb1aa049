set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acs_channel"} {
    set partition [$inst getMaster]
  }
}
if {$partition eq "NULL"} {
  error "no acs_channel instance to size the strip by"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# channel widths are counted from the partitions to the die edge, margin included
set margin $::env(CORE_MARGIN)
set north_channel [expr {10.8 + $margin}]
set ::south_channel [expr {5.4 + $margin}]
set ::partition_gap 5.4

# a 5:1 strip, with the partitions in a row between the channels and the top region east of them
set height [expr {$::south_channel + $partition_height + $north_channel}]
set width [expr {5 * $height}]
set top_region [expr {$width - 2 * $margin - 4 * $partition_width - 4 * $::partition_gap}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "outline: strip %.2f x %.2f um, partitions %.2f x %.2f um, top region %.2f um wide" \
  $width $height $partition_width $partition_height $top_region]
