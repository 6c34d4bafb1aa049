# a scratch copy of a spare level's database with the spares and their tie nets taken out, for the floorplan check
# and the chain trace of the scan shift simulation, which count every scan flip-flop outside a chain as a fault;
# the spare check judges the spares
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr count
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
if {$count == 0} {
  puts "FAIL no spare cells in $::env(SPARE_DB)"
  exit 1
}
puts "$count spare cells taken out of $::env(SPARE_DB)"
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
