set ::faults {}
set ::figures {}
set ::report_lines {}

proc report {text} {
  lappend ::report_lines $text
  puts $text
}

proc fault {text} {
  lappend ::faults $text
  report "FAIL $text"
}

proc figure {name value} {
  lappend ::figures $name $value
  report [format "%-28s %s" $name $value]
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the router does not flush its output at exit, so the figures, faults and verdict also go to the check's report,
# which is closed before the check ends
proc finish_checks {name} {
  if {[llength $::faults] > 0} {
    report "FAIL $name: [llength $::faults] faults"
  } else {
    report "$name: all checks pass"
  }
  set file [open $::env(REPORTS_DIR)/check.txt w]
  puts $file [join $::report_lines \n]
  close $file
  flush stdout
  if {[llength $::faults] > 0} {
    exit 1
  }
}

# standard cells (scan flip-flops included, taps and fill left out) and macros over the core area
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / ([$core dx] * double([$core dy]))}
}

proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fault "port $name is not placed"
    return {}
  }
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc port_side {name} {
  set box [port_box $name]
  if {$box eq {}} {
    return none
  }
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  if {$y1 >= [$die yMax]} {return north}
  if {$y0 <= [$die yMin]} {return south}
  if {$x1 >= [$die xMax]} {return east}
  if {$x0 <= [$die xMin]} {return west}
  return inside
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc check_side {pattern side} {
  set names [ports_matching $pattern]
  if {[llength $names] == 0} {
    fault "no port matches $pattern"
  }
  foreach name $names {
    set actual [port_side $name]
    if {$actual ne $side} {
      fault "port $name is on the $actual side, not $side"
    }
  }
}

proc port_x_range {pattern} {
  set low Inf
  set high -Inf
  foreach name [ports_matching $pattern] {
    lassign [port_box $name] x0 y0 x1 y1
    set low [expr {min($low, $x0)}]
    set high [expr {max($high, $x1)}]
  }
  list $low $high
}

# the macro's signal pins, as placed, lie on the side that looks toward the given point
proc pins_face {inst x y} {
  set pins_x 0.0
  set pins_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set pins_x [expr {$pins_x + [$box xCenter]}]
    set pins_y [expr {$pins_y + [$box yCenter]}]
    incr count
  }
  set box [[$inst getBBox] getBox]
  set pins_x [expr {$pins_x / $count - [$box xCenter]}]
  set pins_y [expr {$pins_y / $count - [$box yCenter]}]
  expr {$pins_x * ($x - [$box xCenter]) + $pins_y * ($y - [$box yCenter]) > 0}
}

# standard cells clear of every macro and its halo
proc check_keepouts {block halo_x halo_y} {
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst getBBox] getBox]
      lappend keepouts [$inst getName] [odb::Rect [expr {[$box xMin] - round($halo_x * $dbu)}] \
        [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box xMax] + round($halo_x * $dbu)}] \
        [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [[$inst getBBox] getBox]
    foreach {name keepout} $keepouts {
      if {[$keepout overlaps $box] && [[$keepout intersection $box] area] > 0} {
        incr intruders
        if {$intruders <= 5} {
          fault "[$inst getName] lies in the keep-out of $name"
        }
      }
    }
  }
  figure keepout_intruders $intruders
}

proc check_layers {block top_signal top_supply} {
  set tech [ord::get_db_tech]
  set signal_level [[$tech findLayer $top_signal] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply] getRoutingLevel]
  if {$::env(MAX_ROUTING_LAYER) ne $top_signal} {
    fault "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_signal"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
        if {$level > $limit} {
          fault "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
          fault "supply wire of [$net getName] on [[$box getTechLayer] getName]"
          return
        }
      }
    }
  }
}

# the next chain element after a net: an SI pin, a lockup latch, a partition's scan_in or the scan_out port,
# found through the buffers and inverters that repair put on the net
proc next_in_chain {net out} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $out] >= 0} {
      return port
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SI" || ([string match DLL* [$master getName]] && $pin eq "D")
          || ([$master isBlock] && [string match scan_in* $pin])} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return NULL
}

# walks each chain from its scan_in to its scan_out and counts its scan flip-flops
proc trace_chains {block} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set lengths {}
  set inputs [lmap b [$block getBTerms] {
    if {[string match scan_in* [$b getName]]} {$b getName} else continue
  }]
  foreach name [lsort -dictionary $inputs] {
    set out [regsub scan_in $name scan_out]
    set net [[$block findBTerm $name] getNet]
    set length 0
    while {1} {
      set next [next_in_chain $net $out]
      if {$next eq "port"} {
        break
      }
      if {$next eq "NULL"} {
        fault "chain from $name breaks after $length flip-flops at net [$net getName]"
        break
      }
      set inst [$next getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[dict get $scan_flops [$inst getName]]} {
          fault "[$inst getName] is in two chains"
          break
        }
        dict set scan_flops [$inst getName] 1
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[$master isBlock]} {
        set net [[$inst findITerm [regsub scan_in [[$next getMTerm] getName] scan_out]] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
    }
    lappend lengths $length
  }
  set missing [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$missing > 0} {
    fault "$missing scan flip-flops are in no chain"
  }
  return $lengths
}
