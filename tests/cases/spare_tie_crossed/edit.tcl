set block [ord::get_db_block]
lassign [dict get {acs_channel {spare_2_3 spare_2_2} breezeway_acs {spare_top_4_1 spare_top_4_0}} $level] group other
set nand [$block findInst ${group}_nand2_0]

# odb refuses to connect a pin of a dont_touch instance
$nand setDoNotTouch 0
[$nand findITerm A] connect [[[$block findInst ${other}_tie_0] findITerm L] getNet]
$nand setDoNotTouch 1
