[[ord::get_db_block] findInst [dict get {acs_channel spare_2_3_xnor2 breezeway_acs spare_top_4_1_xnor2} $level]] setDoNotTouch 0
