read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply mesh on M8 and M9 covers the whole top, so it and its vias are left out to show the floorplan
set hidden {}
foreach layer {M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}

# about 2,000 pixels along the longer side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double($dbu)}]
set resolution [expr {$longer / 2000.0}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE_FILE)

# the box of each spare group in microns, which the picture's marks are drawn from
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.*?)_(tie|inv|buf|nand2|nor2|aoi22|oai22|xnor2|flop)(_[0-9])?$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set file [open $::env(PICTURE_GROUPS) w]
puts $file [format "die %.3f %.3f resolution %.6f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $resolution]
dict for {group box} $groups {
  puts $file "$group [lmap value $box {expr {$value / double($dbu)}}]"
}
close $file
