read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# about 2,000 pixels along the longer side
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 2000.0}] $::env(PICTURE_FILE)
