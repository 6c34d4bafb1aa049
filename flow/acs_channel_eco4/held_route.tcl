# A scratch session on the DEF of the placed gates. Every net that the edit leaves alone keeps its wires as special
# wiring, which the router neither moves nor rips up, so that only the touched nets are routed. The new wires are
# then taken into the database from this session's DEF.
# the router's result follows its thread count, so the count is fixed here whatever the flow's is
set_thread_count 4

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF_INPUT)
set block [ord::get_db_block]

set file [open $::env(HELD_NETS)]
set routed [split [string trim [read $file]] \n]
close $file

# Each gate is wider than the buffer that it replaces and reaches into former fill sites, under wires of other nets.
# Nets with a shape on M1 or M2 that reaches into a gate, or comes within a wire spacing of it, leave the router no
# way to its pins, so they are routed again too, and listed.
set reach 36
set pins {}
set file [open $::env(HELD_CELLS)]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "held: cell $name is not in $::env(HELD_DEF_INPUT)"
  }
  lappend pins [list [$inst getBBox] {M1 M2 V1}]
}
close $file

proc over_pins {layer x0 y0 x1 y1} {
  foreach pin $::pins {
    lassign $pin box layers
    if {$layer in $layers && $x0 < [$box xMax] + $::reach && $x1 > [$box xMin] - $::reach &&
        $y0 < [$box yMax] + $::reach && $y1 > [$box yMin] - $::reach} {
      return 1
    }
  }
  return 0
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $routed} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {M1 M2 V1} && [over_pins $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend released [$net getName]
      break
    }
  }
}
set routed [concat $routed $released]
set file [open $::env(HELD_RELEASED) w]
puts $file [join $released \n]
close $file

# held nets: each routed shape becomes a special shape of the same net
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[$net getName] in $routed} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held: $held nets kept as special wiring, [llength $routed] nets to route, [llength $released] of them over the gates"

# clock nets keep to the partition's clock layers, as in the flow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(HELD_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -no_timing -verbose 1
write_def $::env(HELD_DEF_OUTPUT)
flush stdout
