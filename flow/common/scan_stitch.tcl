set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port or partition pin that a clock pin's net comes from, through buffers and clock gates
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
}

# one chain for each scan_in bit
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {$bterm getName} else continue
}]]
set chains [llength $scan_inputs]

set core [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $domains] 0]
set core_flops [dict get $domains $core]
dict unset domains $core

# snake through columns 20 um wide, so that each chain's share is compact
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {20 * $dbu}]
set keyed {}
foreach inst $core_flops {
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  lappend keyed [list $column $y $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

set share [expr {int(ceil(double([llength $ordered]) / $chains))}]
set core_shares {}
set other_segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set core_shares $chain [lrange $ordered [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  dict set other_segments $chain {}
}
set chain 0
dict for {source flops} $domains {
  dict lappend other_segments [expr {$chain % $chains}] $flops
  incr chain
}

set latch_master [$db findMaster [regsub {^SDFHx\d} [[[lindex $core_flops 0] getMaster] getName] DLLx1]]
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_out [$block findBTerm [regsub scan_in [lindex $scan_inputs $chain] scan_out]]
  set tail_net [$scan_out getNet]
  set head_driver [driver_of $tail_net]
  while {[string match BUF* [[[$head_driver getInst] getMaster] getName]]} {
    set tail_net [[[$head_driver getInst] findITerm A] getNet]
    set head_driver [driver_of $tail_net]
  }

  # the chain ends on the loads that the tie cell or the partition's scan_out drove
  set after_partition [[[$head_driver getInst] getMaster] isBlock]
  if {$after_partition} {
    set previous_net $tail_net
    set previous_clock [[[$head_driver getInst] findITerm core_clk] getNet]
    set previous_source [[$head_driver getInst] getName]
    set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
    foreach iterm [$previous_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $tail_net
      }
    }
    foreach bterm [$previous_net getBTerms] {
      $bterm disconnect
      $bterm connect $tail_net
    }
  } else {
    # scan_in is timed on core_clk, so a chain that starts in another domain starts with a lockup latch
    set previous_net [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
    set previous_clock [[$block findBTerm $core] getNet]
    set previous_source $core
    set tie [$head_driver getInst]
    $head_driver disconnect
    odb::dbInst_destroy $tie
  }

  # the core share runs toward scan_out, so the last link to the port is short
  set port [[$scan_out getBBox] center]
  set core_share [dict get $core_shares $chain]
  if {[llength $core_share] > 1} {
    set first [odb::Point {*}[[lindex $core_share 0] getLocation]]
    set last [odb::Point {*}[[lindex $core_share end] getLocation]]
    if {[odb::Point_manhattanDistance $first $port] < [odb::Point_manhattanDistance $last $port]} {
      set core_share [lreverse $core_share]
    }
  }

  # core_clk flip-flops sit next to the partition's chain at the top and end the chain in a partition,
  # so that a partition's scan_out is on core_clk and the top's lockup latches stay on one clock
  if {$after_partition} {
    set segments [concat [list $core_share] [dict get $other_segments $chain]]
  } else {
    set segments [concat [dict get $other_segments $chain] [list $core_share]]
  }

  foreach segment $segments {
    if {[llength $segment] == 0} {
      continue
    }
    # a chain never ends on the first stage of a synchronizer
    set names [lmap inst $segment {$inst getName}]
    set index [lsearch -not -glob $names *stage1*]
    if {[string match *stage1* [lindex $names end]] && $index >= 0} {
      set keep [lindex $segment $index]
      set segment [concat [lreplace $segment $index $index] [list $keep]]
    }

    # a lockup latch where the chain passes to another clock tree
    set source [clock_source [[[lindex $segment 0] findITerm CLK] getNet]]
    if {$previous_source ne "NULL" && $previous_source ne $source} {
      # the latch sits at the element that launches into it, so its half cycle is not spent on the wire
      set launch [driver_of $previous_net]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      if {$launch eq "NULL"} {
        $latch setLocation {*}[[[lindex [$previous_net getBTerms] 0] getBBox] center]
      } elseif {[[[$launch getInst] getMaster] isBlock]} {
        $latch setLocation {*}[[$launch getBBox] center]
      } else {
        $latch setLocation {*}[[$launch getInst] getLocation]
      }
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      set previous_net [output_net [$latch findITerm Q]]
      incr latches
    }
    foreach inst $segment {
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net [$inst findITerm QN]]
    }
    set previous_clock [[[lindex $segment end] findITerm CLK] getNet]
    set previous_source $source
  }

  foreach iterm [$tail_net getITerms] {
    $iterm disconnect
    $iterm connect $previous_net
  }
  foreach bterm [$tail_net getBTerms] {
    $bterm disconnect
    $bterm connect $previous_net
  }
  odb::dbNet_destroy $tail_net
}

# the port buffers were placed before the chains existed, so the scan ports get theirs here
set port_buffer [regsub {^SDFHx\d} [[[lindex $core_flops 0] getMaster] getName] BUFx2]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    lassign [[$bterm getBBox] center] x y
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_port_buffer -net_name scan_port
  }
}

puts "scan chains: $chains, [llength $core_flops] flip-flops on $core, [dict size $domains] other clocks, $latches lockup latches"

global_connect
