set block [ord::get_db_block]
set flop [$block findInst [dict get {acs_channel spare_2_3_flop breezeway_acs spare_top_4_1_flop} $level]]

# odb refuses to connect a pin of a dont_touch instance
$flop setDoNotTouch 0
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
$flop setDoNotTouch 1
