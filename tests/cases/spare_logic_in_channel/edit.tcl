# the first NAND2 of the top region by name goes down into the south channel under the first partition, where no
# group reaches
set block [ord::get_db_block]
set east -Inf
set south Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acs_channel"} {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
    set south [expr {min($south, [[$inst getBBox] yMin])}]
  }
}
set names {}
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
      [[$inst getBBox] xMin] >= $east} {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
$inst setLocation [expr {round(55.0 * [$block getDbUnitsPerMicron])}] [expr {$south - 2 * [[$inst getMaster] getHeight]}]
