# one group: three rows, each led by the tie cell that holds the data inputs of the cells beside it
set spare_rows {
  {tie_0 TIELOx1 inv_0 INVx2 inv_1 INVx2 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1}
  {tie_1 TIELOx1 nor2_0 NOR2x1 nor2_1 NOR2x1 aoi22 AOI22x1}
  {tie_2 TIELOx1 oai22 OAI22x1 xnor2 XNOR2x1 flop SDFHx1}
}
set spare_vt R

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# macros and hardened blocks with the rows' halo, where no cell can stand
proc blocked_boxes {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# a point that falls on a macro moves to the nearest point beside it that is free, inside the core and not taken
# by another group; an empty result means that every such point is taken
proc free_point {x y boxes taken} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [dbu 3.0]
  set candidates [list [list $x $y]]
  foreach box $boxes {
    if {![inside $x $y $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    lappend candidates [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]
  }
  set best {}
  set best_distance Inf
  foreach point $candidates {
    lassign $point px py
    if {$px < [$core xMin] + $margin || $px > [$core xMax] - $margin ||
        $py < [$core yMin] + $margin || $py > [$core yMax] - $margin} {
      continue
    }
    set free 1
    foreach box $boxes {
      if {[inside $px $py $box]} {
        set free 0
      }
    }
    foreach group $taken {
      lassign $group tx ty
      if {abs($px - $tx) + abs($py - $ty) < [dbu 10.0]} {
        set free 0
      }
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$free && $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# the smallest grid over a box whose tiles keep every point within the reach of the tile's centre, with half a
# micron left for the spread of the group's own cells
proc grid_points {x0 y0 x1 y1 reach} {
  set width [microns [expr {$x1 - $x0}]]
  set height [microns [expr {$y1 - $y0}]]
  set best {}
  for {set columns 1} {$columns <= 40} {incr columns} {
    for {set rows 1} {$rows <= 40} {incr rows} {
      if {$width / $columns / 2.0 + $height / $rows / 2.0 > $reach - 0.5} {
        continue
      }
      if {$best eq {} || $columns * $rows < [lindex $best 0] * [lindex $best 1] ||
          ($columns * $rows == [lindex $best 0] * [lindex $best 1] && abs($columns - $rows) < abs([lindex $best 0] - [lindex $best 1]))} {
        set best [list $columns $rows]
      }
    }
  }
  lassign $best columns rows
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [list $column $row [expr {round($x0 + ($x1 - $x0) * ($column + 0.5) / $columns)}] \
        [expr {round($y0 + ($y1 - $y0) * ($row + 0.5) / $rows)}]]
    }
  }
  return [list $columns $rows $points]
}

# points on a line at the largest pitch that does not exceed the given one
proc line_points {x0 x1 y pitch} {
  set count [expr {int(ceil([microns [expr {$x1 - $x0}]] / $pitch))}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list $index [expr {round($x0 + ($x1 - $x0) * ($index + 0.5) / $count)}] $y]
  }
  return $points
}

# the clock pins of every register of a clock, each with its net, through the tree's buffers and clock gates, so
# that a spare flip-flop joins the leaf of its nearest neighbours whether that leaf is gated or not
proc leaf_sinks {port} {
  set sinks {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && $pin eq "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        set output [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        if {[string match SDFH* [$master getName]] && $pin eq "CLK"} {
          set box [$iterm getBBox]
          lappend sinks [list [$box xCenter] [$box yCenter] $net]
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $sinks
}

# the leaf of the nearest register clock pin and that pin's distance
proc nearest_leaf {x y} {
  set best NULL
  set best_distance Inf
  foreach sink $::spare_leaf_sinks {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A spare flip-flop joins a leaf only where a register clock pin lies within this distance of the group. Farther
# out, its wire would add over 4 fF to a leaf of 20 to 40 fF and stand late in the tree, and a spare flip-flop
# clocked there would be later than every register it could serve, so such a group holds no flip-flop.
set spare_clock_reach 20.0

# the group's cells start in three rows around the point; the legalizer then takes each to the nearest free sites
proc place_group {name x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells {}
  set row_index 0
  foreach row $::spare_rows {
    set width 0
    foreach {suffix cell} $row {
      incr width [[spare_master $cell] getWidth]
    }
    set cx [expr {$x - $width / 2}]
    set cy [expr {$y + ($row_index - 1) * $row_height}]
    set tie NULL
    foreach {suffix cell} $row {
      set master [spare_master $cell]
      if {$cell eq "SDFHx1"} {
        lassign [nearest_leaf $x $y] leaf distance
        if {$distance > [dbu $::spare_clock_reach]} {
          continue
        }
      }
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      incr cx [$master getWidth]
      lappend cells $inst
      if {$cell eq "TIELOx1"} {
        set tie [odb::dbNet_create $block ${name}_[string map {tie low} $suffix]]
        [$inst findITerm L] connect $tie
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isSpecial]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $leaf
        } else {
          $iterm connect $tie
        }
      }
    }
    incr row_index
  }
  return $cells
}

# tiles whose centre is free keep it; the others follow, each moved off its macro to a point that no group holds
proc place_groups {points boxes prefix report} {
  set free {}
  set covered {}
  foreach point $points {
    set x [lindex $point end-1]
    set y [lindex $point end]
    if {[free_point $x $y $boxes {}] eq [list $x $y]} {
      lappend free $point
    } else {
      lappend covered $point
    }
  }
  set spares {}
  set taken {}
  foreach point [concat $free $covered] {
    set index [join [lrange $point 0 end-2] _]
    set place [free_point [lindex $point end-1] [lindex $point end] $boxes $taken]
    if {$place eq {}} {
      puts $report [format "spares: %s_%s at (%.3f, %.3f) lies on a macro whose free sides hold groups already" \
        $prefix $index [microns [lindex $point end-1]] [microns [lindex $point end]]]
      continue
    }
    lappend taken $place
    lappend spares {*}[place_group ${prefix}_$index {*}$place]
  }
  return $spares
}

# only the spares move to legal sites; every other cell stays where it stands
proc legalize_spares {spares} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {$inst ni $spares && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $spares {
    set_dont_touch [get_cells [$inst getName]]
  }
  check_placement
}
