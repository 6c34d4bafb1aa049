# the first spare flip-flop by name is taken out, in a group that has registers close by
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
