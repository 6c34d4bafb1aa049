# a corner group is stacked onto an inner one, which leaves its corner of the area without a group
set block [ord::get_db_block]
lassign [dict get {acs_channel {spare_4_5 spare_2_2} breezeway_acs {spare_top_7_0 spare_top_3_1}} $level] moved target
lassign [[$block findInst ${moved}_tie_0] getLocation] x0 y0
lassign [[$block findInst ${target}_tie_0] getLocation] x1 y1
foreach inst [$block getInsts] {
  if {[string match ${moved}_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x1 - $x0}] [expr {$y + $y1 - $y0}]
  }
}
