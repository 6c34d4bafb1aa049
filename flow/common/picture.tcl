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
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 2000.0}] {*}$hidden $::env(PICTURE_FILE)
