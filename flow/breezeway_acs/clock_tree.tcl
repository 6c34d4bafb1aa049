source [file join [file dirname [info script]] .. common clock_leaves.tcl]

# the trunk routes on M6 and M7, and the tree below it is estimated the same way
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

detach_macro_clocks fakeregfile_128x64 {rclk wclk}

# partitions in channel order, with their core_clk pins along the north edge
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acs_channel"} {$inst getName} else continue
}]]
set port_net [[$block findBTerm core_clk] getNet]
set pins {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm core_clk]
  $iterm disconnect
  lappend pins $iterm
}

# the trunk runs along the middle of the north channel
set die [$block getDieArea]
set partition_top [[[$block findInst [lindex $partitions 0]] getBBox] yMax]
set trunk_y [expr {($partition_top + [$die yMax]) / 2.0 / $dbu}]
set trunk_buffer BUFx24_ASAP7_75t_L
set leaf_buffer BUFx12f_ASAP7_75t_L

# root buffer at the port, with the trunk and a feed of the top region's branch beside it as its only loads
lassign [pin_center [lindex [[$block findBTerm core_clk] getBPins] 0]] port_x port_y
set clock_root [clock_buffer clock_root $trunk_buffer [expr {$port_x - 3.0}] $trunk_y $port_net]

# a balanced binary tree over the four pins: its root midway between the middle two, one branch over each pair
lassign [pin_center [lindex $pins 0]] x0
lassign [pin_center [lindex $pins 1]] x1
lassign [pin_center [lindex $pins 2]] x2
lassign [pin_center [lindex $pins 3]] x3
set tree_x [expr {($x1 + $x2) / 2}]

# repeaters every 170 um at most on the way west from the port to the root of the binary tree
set run [expr {$port_x - 3.0 - $tree_x}]
set segments [expr {int(ceil($run / 170.0))}]
set net $clock_root
for {set segment 1} {$segment < $segments} {incr segment} {
  set net [clock_buffer clock_trunk_$segment $trunk_buffer [expr {$port_x - 3.0 - $segment * $run / $segments}] $trunk_y $net]
}
set tree_root [clock_buffer clock_tree $trunk_buffer $tree_x $trunk_y $net]

set branches [list \
  [clock_buffer clock_branch_0 $trunk_buffer [expr {($x0 + $x1) / 2}] $trunk_y $tree_root] \
  [clock_buffer clock_branch_1 $trunk_buffer [expr {($x2 + $x3) / 2}] $trunk_y $tree_root]]
set leaf_y [expr {double($partition_top) / $dbu + 2.0}]
foreach iterm $pins x [list $x0 $x1 $x2 $x3] index {0 1 2 3} {
  set leaf [clock_buffer clock_leaf_$index $leaf_buffer $x $leaf_y [lindex $branches [expr {$index / 2}]]]
  $iterm connect $leaf
}

# every other sink of core_clk moves to the branch of the top region, whose driver sits over its registers
set top_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_root"} {
    lappend top_sinks $iterm
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set region_x [expr {$sum_x / [llength $top_sinks] / $dbu}]
set region_y [expr {$sum_y / [llength $top_sinks] / $dbu}]
set top_feed [clock_buffer clock_top_feed $trunk_buffer [expr {$port_x - 3.0}] $trunk_y $clock_root]
set top_region [clock_buffer clock_top_region $trunk_buffer $region_x $region_y $top_feed]
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $top_region
}

# lane clocks: one buffer in the south channel below each partition pin, as the partition's budget assumes
foreach name $partitions {
  foreach pin {even_clk odd_clk} {
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
    lassign [pin_center $iterm] x y
    $iterm disconnect
    $iterm connect [clock_buffer clock_${name}_$pin $leaf_buffer $x [expr {$y - 2.5}] $net]
  }
}

# The trunk and the binary tree stay as built, and only the net that feeds the top region's branch takes its
# delay buffers. Their nets carry a rule of double width and spacing: the router draws them at the least width
# on M6 and M7 all the same, but with the rule the estimates of the trunk come within a few ps of its extraction,
# and without it some 40 ps late, which would put the same error into the delay of the top region's branch.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name [concat clock_root clock_top_feed clock_tree clock_branch_0 clock_branch_1 clock_leaf_0 clock_leaf_1 clock_leaf_2 clock_leaf_3 \
    [lmap inst [$block getInsts] {if {[string match clock_trunk_* [$inst getName]]} {$inst getName} else continue}]] {
  set_dont_touch [get_cells $name]
  assign_ndr -ndr clock_trunk -net ${name}_output
  if {$name ne "clock_top_feed"} {
    set_dont_touch [get_nets ${name}_output]
  }
}
puts [format "clock: trunk of %d segments from x %.1f to %.1f um at y %.1f um, %d sinks on clock_top_region at (%.1f, %.1f)" \
  $segments $port_x $tree_x $trunk_y [llength $top_sinks] $region_x $region_y]
