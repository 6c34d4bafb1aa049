# macro clock pins come off the clock while the tree is built and go onto the register tree afterwards,
# because the tree builder gives macros a branch of their own that clocks them well ahead of the flip-flops
proc detach_macro_clocks {master pins} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach pin $pins {
      [$inst findITerm $pin] disconnect
      lappend ::detached_clock_pins [$inst getName] $pin
    }
  }
}

# nets of a clock tree that drive register clock pins, found from the clock port through buffers and inverters
# and not through clock gates, whose branches carry other timing
proc register_leaves {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each macro gets a strong buffer of its own beside the leaf buffer nearest to it, fed one level above that leaf,
# so that its clock pins, of 25 fF each, load no leaf and are not later than the registers that read the macro
proc hang_macro_clocks {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [register_leaves $port]
  set pins {}
  foreach {name pin} $::detached_clock_pins {
    dict lappend pins $name $pin
  }
  set index 0
  dict for {name names} $pins {
    set inst [$block findInst $name]
    set box [[$inst findITerm [lindex $names 0]] getBBox]
    set best NULL
    set best_distance Inf
    foreach net $leaves {
      lassign [[[driver_of $net] getInst] getLocation] x y
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf [[driver_of $best] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_macro_$index]
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    # up through buffers only, so that the macro keeps the registers' polarity
    set feed $best
    foreach level {leaf parent} {
      set driver [driver_of $feed]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_macro_${index}_output]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $names {
      [$inst findITerm $pin] connect $net
    }
    puts "clock: $name ($names) on clock_macro_$index beside [$leaf getName], [format %.1f [expr {$best_distance / $dbu}]] um away"
    incr index
  }
}
