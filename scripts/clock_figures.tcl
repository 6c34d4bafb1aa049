source [file join [file dirname [info script]] load_timing.tcl]

start_report clock_figures
if {$level eq "flat"} {
  set partitions [read_flat func]
} else {
  read_level {final cts}
  set partitions {}
}

# at the top the partitions' clock pins stand apart, since their registers lie a partition tree further on
proc sink_scope {pin} {
  if {$::level eq "acs_channel"} {
    return acs_channel
  }
  if {[get_property [$pin instance] ref_name] eq "acs_channel"} {
    return "partition pins"
  }
  foreach partition $::partitions {
    if {[string first $partition/ [get_full_name $pin]] == 0} {
      return $partition
    }
  }
  return top
}

# {insertion skew}, with no skew limit on the partition pins of the top alone
proc limits {clock scope} {
  if {$clock ne "core_clk"} {
    return {350 80}
  }
  switch $scope {
    top - block {
      return {595 100}
    }
    "partition pins" {
      return {595 -}
    }
    default {
      return {595 80}
    }
  }
}

# the timer counts a macro's clock pin as a register pin only where the macro's view has a check on it
set macros [dict get {acs_channel {fakeram7_128x64} breezeway_acs {fakeregfile_128x64 acs_channel}
  flat {fakeram7_128x64 fakeregfile_128x64}} $level]

proc clock_sinks {clock} {
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach master $::macros {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *] -filter "direction == input"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}] && $pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc figure_row {clock scope count figure values limit} {
  set over [expr {$limit ne "-" && [tcl::mathfunc::max {*}$values] > $limit}]
  report [format "%-10s %-15s %6d  %-10s %8.1f %8.1f %6s  %s" $clock $scope $count $figure {*}$values $limit \
    [expr {$over ? "over" : ""}]]
  return $over
}

report "clock figures of $level from $inputs"
report "insertion is the latest late arrival, skew the spread of the late arrivals (ps)"
report [format "%-10s %-15s %6s  %-10s %8s %8s %6s" clock sinks count figure slow fast limit]

set clocks [lsort -dictionary [lsearch -all -inline -regexp [lmap clock [all_clocks] {get_name $clock}] \
  {^(core_clk|even_clk|odd_clk|lane[0-9]+_clk)$}]]
set misses 0
set core_arrivals {}
foreach clock $clocks {
  set arrivals {}
  set counts {}
  foreach pin [clock_sinks $clock] {
    set scopes [list [sink_scope $pin]]
    if {$level eq "flat" && $clock eq "core_clk"} {
      lappend scopes block
    }
    set lates {}
    foreach scene {slow fast} {
      set late [lindex [edge_arrival $pin $clock $scene] 1]
      lappend lates $late
      foreach scope $scopes {
        dict lappend arrivals [list $scope $scene] $late
      }
    }
    foreach scope $scopes {
      dict incr counts $scope
    }
    if {$clock eq "core_clk"} {
      dict set core_arrivals [get_full_name $pin] $lates
    }
  }
  if {[dict size $counts] == 0} {
    fail "$clock reaches no register or macro clock pin"
  }

  foreach scope [concat acs_channel {{partition pins}} $partitions top block] {
    if {![dict exists $counts $scope]} {
      continue
    }
    lassign [limits $clock $scope] insertion_limit skew_limit
    set insertion {}
    set skew {}
    foreach scene {slow fast} {
      set latest [tcl::mathfunc::max {*}[dict get $arrivals [list $scope $scene]]]
      set earliest [tcl::mathfunc::min {*}[dict get $arrivals [list $scope $scene]]]
      lappend insertion $latest
      lappend skew [expr {$latest - $earliest}]
    }
    set count [dict get $counts $scope]
    incr misses [figure_row $clock $scope $count insertion $insertion $insertion_limit]
    incr misses [figure_row $clock $scope $count skew $skew $skew_limit]
  }
}

# every memory clock pin must be a core_clk sink, since a clock gate that the timer holds shut would drop its pins
# from the figures unseen
set memory_pins [lsort -dictionary [lmap pin [memory_clock_pins] {get_full_name $pin}]]
set table [open $timing_dir/$level/memory_clock_pins.txt w]
set timed 0
foreach pin $memory_pins {
  if {[dict exists $core_arrivals $pin]} {
    puts $table "$pin [join [lmap late [dict get $core_arrivals $pin] {format %.3f $late}]]"
    incr timed
  } else {
    report "FAIL $pin carries no core_clk"
    incr misses
  }
}
close $table
report "core_clk reaches $timed of [llength $memory_pins] memory clock pins"

# the cell that drives a clock pin, past buffers and inverters: {gate name master}, {cell name master} or {port name}
proc clock_source {pin} {
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {[llength $net] != 1} {
      return [list open [get_full_name $current]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set ports [get_ports -quiet -of_objects $net]
      return [list port [expr {[llength $ports] == 1 ? [get_full_name $ports] : [get_full_name $net]}]]
    }
    if {[llength $drivers] != 1} {
      return [list open [get_full_name $net]]
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[regexp {^ICG} $master]} {
      return [list gate [get_full_name $cell] $master]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list cell [get_full_name $cell] $master]
    }
    set current [get_pins -of_objects $cell -filter "direction == input"]
  }
  return [list open [get_full_name $current]]
}

# memory clock pins that a clock gate of their own must drive, such as the ring banks' from release 1.4 on, with
# the number of them that the level holds
set verdict "figures over their limits"
set gated_pattern [setting GATED_PINS ""]
if {$gated_pattern ne ""} {
  set gated_count [setting GATED_COUNT ""]
  if {![string is digit -strict $gated_count]} {
    fail "GATED_PINS needs GATED_COUNT, the number of such pins, not '$gated_count'"
  }
  set gated_pins {}
  foreach pin [memory_clock_pins] {
    if {[string match $gated_pattern [get_full_name $pin]]} {
      dict set gated_pins [get_full_name $pin] $pin
    }
  }
  report "clock gate of each memory clock pin named $gated_pattern"
  set gated 0
  foreach name [lsort -dictionary [dict keys $gated_pins]] {
    set source [clock_source [dict get $gated_pins $name]]
    lassign $source kind driver master
    switch $kind {
      gate {
        report [format "%-58s %s (%s)" $name $driver $master]
        incr gated
      }
      cell {
        report "FAIL $name is clocked through $driver ($master), not through a clock gate"
      }
      port {
        report "FAIL $name is clocked from $driver through buffers and inverters alone, not through a clock gate"
      }
      default {
        report "FAIL $name is clocked from $driver, which no single cell drives"
      }
    }
  }
  report "$gated of [dict size $gated_pins] memory clock pins named $gated_pattern are driven through a clock gate,\
    $gated_count expected"
  if {[dict size $gated_pins] != $gated_count} {
    report "FAIL [dict size $gated_pins] memory clock pins named $gated_pattern, not $gated_count"
    incr misses
  }
  incr misses [expr {[dict size $gated_pins] - $gated}]
  set verdict "figures over their limits or memory clock pins without their gate"
}

# each memory clock pin's arrival beside that of another run, such as the release before an ECO
set reference [setting REFERENCE ""]
if {$reference ne ""} {
  set handle [open [input_file $reference]]
  set before {}
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> pin slow fast]} {
      fail "cannot parse $reference: $line"
    }
    dict set before $pin [list $slow $fast]
  }
  close $handle

  report "late arrival of each memory clock pin, from $reference to this run (ps)"
  report [format "%-58s %9s %9s %7s  %9s %9s %7s" pin "slow from" to change "fast from" to change]
  set largest {0.0 0.0}
  foreach pin $memory_pins {
    if {![dict exists $before $pin]} {
      report "FAIL $pin is not in $reference"
      incr misses
      continue
    }
    if {![dict exists $core_arrivals $pin]} {
      continue
    }
    set row [format %-58s $pin]
    set index 0
    foreach old [dict get $before $pin] new [dict get $core_arrivals $pin] {
      set change [expr {$new - $old}]
      append row [format " %9.1f %9.1f %+7.1f " $old $new $change]
      if {abs($change) > abs([lindex $largest $index])} {
        lset largest $index $change
      }
      incr index
    }
    report [string trimright $row]
  }
  foreach pin [dict keys $before] {
    if {$pin ni $memory_pins} {
      report "FAIL $pin of $reference is not in this run"
      incr misses
    }
  }
  report [format "largest change %+.1f ps at the slow corner and %+.1f ps at the fast one" {*}$largest]
}

finish_report $misses $verdict
