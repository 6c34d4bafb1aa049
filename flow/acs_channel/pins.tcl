source [file join [file dirname [info script]] .. common pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# drain collector, register file and clock root at the middle of the north edge
set north_ports [concat [port_names scan_in*] [port_names scan_en] [port_names test_mode] \
  [port_names cfg_*] [port_names status_*] [port_names core_rst_n] [port_names core_clk] \
  [port_names psum_valid] [port_names psum_first] [port_names psum_last] \
  [port_names psum_pair*] [port_names psum_data*] [port_names scan_out*]]
place_pin_row $north_ports core_clk [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] north

# lanes on the south edge beside the elastic buffers, east of the bank column, even lane first
set column 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column [expr {max($column, [[$inst getMaster] getWidth])}]
  }
}
set lane_ports {}
foreach lane {even odd} {
  lappend lane_ports {*}[concat [port_names ${lane}_clk] [port_names ${lane}_rst_n] \
    [port_names ${lane}_valid] [port_names ${lane}_marker] [port_names ${lane}_data*]]
}
place_pin_row $lane_ports odd_clk [expr {([$die xMin] + $column + [$die xMax]) / 2.0 / $dbu}] south

check_all_placed
