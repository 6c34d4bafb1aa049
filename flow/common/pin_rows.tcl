# ports of a row go on every other track of M5 (north, south) or M4 (east, west),
# in the order given, with the anchor port on the track nearest the coordinate
proc place_pin_row {names anchor coordinate edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]

  set nearest 0
  foreach track $tracks {
    if {$track <= $coordinate * $dbu} {
      incr nearest
    }
  }
  set index [expr {$nearest - 2 * [lsearch -exact $names $anchor]}]
  foreach name $names {
    set along [expr {double([lindex $tracks $index]) / $dbu}]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index 2
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc check_all_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports without a side: $unplaced"
  }
}
