# the inverter of one group drives the data input of the nearest register beside it
set block [ord::get_db_block]
set spare [$block findInst [dict get {acs_channel spare_2_3_inv_0 breezeway_acs spare_top_4_1_inv_0} $level]]
lassign [$spare getLocation] x y
set best Inf
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] rx ry
  set distance [expr {abs($rx - $x) + abs($ry - $y)}]
  if {$distance < $best && [[$inst findITerm D] getNet] ne "NULL"} {
    set best $distance
    set net [[$inst findITerm D] getNet]
  }
}

# odb refuses to connect a pin of a dont_touch instance
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
