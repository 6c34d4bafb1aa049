source [file join [file dirname [info script]] .. common pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# each channel's lanes straight below its partition's lane pins, even lane west of odd
for {set channel 0} {$channel < 4} {incr channel} {
  set partition [$block findInst u_channel$channel]
  set anchor [[[$partition findITerm odd_clk] getBBox] xCenter]
  set lane_ports {}
  foreach lane [list [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
    lappend lane_ports {*}[concat [port_names lane${lane}_clk] [port_names lane${lane}_rst_n] \
      [port_names lane${lane}_valid] [port_names lane${lane}_marker] [port_names lane${lane}_data*]]
  }
  place_pin_row $lane_ports lane[expr {2 * $channel + 1}]_clk [expr {double($anchor) / $dbu}] south
}

# readout at the east end of the north edge
set readout_ports [concat [port_names readout_data*] [port_names readout_last] \
  [port_names readout_valid] [port_names readout_ready]]
place_pin_row $readout_ports readout_ready [expr {double([$die xMax]) / $dbu - 2.0}] north

# core clock level with the north channel, where its trunk runs west; APB, scan and test below it
set partition_top [[[$block findInst u_channel0] getBBox] yMax]
set east_ports [concat [port_names scan_in*] [port_names scan_out*] [port_names scan_en] \
  [port_names test_mode] [port_names apb_clk] [port_names apb_rst_n] [port_names apb_p*] \
  [port_names core_rst_n] [port_names core_clk]]
place_pin_row $east_ports core_clk [expr {($partition_top + [$die yMax]) / 2.0 / $dbu}] east

check_all_placed
