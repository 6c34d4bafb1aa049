source [file join [file dirname [info script]] load_timing.tcl]

set mode [setting MODE func]
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not '$mode'"
}
if {$level ne "flat"} {
  fail "flat timing runs at LEVEL flat"
}
start_report flat_timing_$mode
set partitions [read_flat $mode]

# partition constraints at each copy
# the partition's SDC runs in an interpreter of its own, which finds its objects below the copy, renames its clocks
# to the top clocks at the copy's clock pins and passes a path from or to one of its ports through the copy's pin.
# clocks, port budgets, drivers, loads and uncertainty at the boundary are left to the top's SDC.

proc ignored {args} {}

# names stay names until a constraint uses them, but a name that matches nothing below the copy is dropped
# where the SDC asks for -quiet, as the partition's own run would drop it
proc partition_objects {partition kind args} {
  set quiet [expr {[lsearch $args -quiet] >= 0}]
  set args [lsearch -all -inline -not -regexp $args {^-(quiet|hierarchical|hier)$}]
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    fail "partition constraints: get_$kind takes only -quiet, -hierarchical and one list of names here"
  }
  set items {}
  foreach name [lindex $args 0] {
    set item [list $kind $name]
    if {$quiet && $kind in {pins cells} && [llength [lindex [copy_objects $partition [list $item] 0] 0]] == 0} {
      continue
    }
    lappend items $item
  }
  return $items
}

proc partition_all_clocks {} {
  lmap name [dict keys $::partition_clocks] {list clocks $name}
}

proc partition_clock {partition args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  lassign [lindex $args end 0] kind port
  if {[lsearch $args -name] < 0 || $kind ne "ports"} {
    fail "partition constraints: cannot place create_clock $args"
  }
  set clocks [lmap clock [get_property [get_pins $partition/$port] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "$partition/$port carries [llength $clocks] clocks, not one"
  }
  dict set ::partition_clocks $name [lindex $clocks 0]
}

# {objects boundary}: what the names stand for below the copy, and the copy's pins that stand for its ports
proc copy_objects {partition names {strict 1}} {
  set objects {}
  set boundary {}
  foreach item $names {
    lassign $item kind name
    switch $kind {
      pins {
        set found [get_pins -quiet $partition/$name]
      }
      cells {
        set found [get_cells -quiet $partition/$name]
      }
      lib_cells {
        set found [get_lib_cells -quiet $name]
      }
      clocks {
        if {![dict exists $::partition_clocks $name]} {
          fail "partition constraints: no clock $name"
        }
        set found [get_clocks [dict get $::partition_clocks $name]]
      }
      ports {
        lappend boundary {*}[get_pins -quiet $partition/$name]
        continue
      }
    }
    if {[llength $found] == 0 && $strict} {
      fail "partition constraints: $kind $name matches nothing below $partition"
    }
    lappend objects {*}$found
  }
  list $objects $boundary
}

proc is_object_list {word} {
  if {[catch {llength $word} length] || $length == 0} {
    return 0
  }
  foreach item $word {
    if {[llength $item] != 2 || [lindex $item 0] ni {pins cells lib_cells clocks ports}} {
      return 0
    }
  }
  return 1
}

proc partition_constraint {partition command args} {
  set words {}
  set first {}
  set throughs {}
  set last {}
  set on_ports 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-from -to -through}} {
      incr i
      lassign [copy_objects $partition [lindex $args $i]] objects boundary
      if {[llength $boundary] > 0 && [llength $objects] > 0} {
        fail "partition constraints: $command mixes ports with other objects after $word"
      }
      if {[llength $boundary] == 0} {
        if {$word eq "-through"} {
          lappend throughs $objects
        } else {
          lappend words $word $objects
        }
      } elseif {$word eq "-from"} {
        set first [list $boundary]
      } elseif {$word eq "-to"} {
        set last [list $boundary]
      } else {
        lappend throughs $boundary
      }
    } elseif {[is_object_list $word]} {
      lassign [copy_objects $partition $word] objects boundary
      if {[llength $boundary] > 0} {
        set on_ports 1
      }
      lappend words $objects
    } else {
      lappend words $word
    }
  }

  # case analysis and derates on ports or on the whole design are the top's to set
  if {$command in {set_case_analysis set_timing_derate} && ($on_ports || ![is_object_list [lindex $args end]])} {
    incr ::boundary_settings
    return
  }
  if {$on_ports} {
    fail "partition constraints: cannot place $command $args at the boundary"
  }
  foreach objects [concat $first $throughs $last] {
    lappend words -through $objects
  }
  $command {*}$words
  incr ::copied_constraints
}

set sdc [input_file [constraints_file acs_channel $mode]]
set file [open $sdc]
set partition_sdc [read $file]
close $file
set copied_constraints 0
set boundary_settings 0
foreach partition $partitions {
  set partition_clocks {}
  set reader [interp create]
  foreach command {set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay \
      set_max_transition set_max_fanout set_max_capacitance set_clock_transition source} {
    $reader alias $command ignored
  }
  foreach kind {ports pins cells lib_cells clocks} {
    $reader alias get_$kind partition_objects $partition $kind
  }
  $reader alias all_clocks partition_all_clocks
  $reader alias all_inputs list {ports *}
  $reader alias all_outputs list {ports *}
  $reader alias create_clock partition_clock $partition
  $reader alias at_mean_arrival list -clock
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing \
      set_case_analysis set_timing_derate} {
    $reader alias $command partition_constraint $partition $command
  }
  if {[catch {$reader eval $partition_sdc} message]} {
    fail "partition constraints: $sdc at $partition: $message"
  }
  interp delete $reader
}
report "flat timing of mode $mode from $inputs"
report "$sdc gave $copied_constraints constraints at [llength $partitions] copies and left $boundary_settings settings of its ports or of the whole design to the top"

# report files

proc report_text {name} {
  set path $::timing_dir/flat/$name.txt
  set file [open [input_file $path]]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) } $line]} {
      continue
    }
    lappend lines $line
  }
  close $file
  return $lines
}

# {group slack} of the worst path of each path group, from a report in the end format
proc worst_by_group {name} {
  set worst {}
  set group ""
  foreach line [report_text $name] {
    if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} {
      continue
    }
    if {[regexp {^ *(Required|Endpoint) } $line] || [regexp {^-+$} $line] || $line eq "No paths found."} {
      continue
    }
    if {$group eq "" || ![regexp {^\S+ \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      fail "cannot parse $name: $line"
    }
    if {![dict exists $worst $group]} {
      dict set worst $group $slack
    }
  }
  return $worst
}

# {start end slack} of each path, from a report in the summary format
proc summary_paths {name} {
  set paths {}
  foreach line [report_text $name] {
    if {[regexp {^Startpoint +Endpoint +Slack$} $line] || [regexp {^-+$} $line] || $line eq "No paths found."} {
      continue
    }
    if {![regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
      fail "cannot parse $name: $line"
    }
    lappend paths [list $start $end $slack]
  }
  return $paths
}

# worst paths by group and across the boundary

set boundary {}
foreach partition $partitions {
  lappend boundary {*}[get_pins -of_objects [get_cells $partition]]
}
set misses 0

# the paths into a memory are timed only where its clock pin sees a rising edge, which a clock gate that the timer
# holds shut does not pass
set memory_pins [memory_clock_pins]
set reached 0
foreach pin $memory_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    report "FAIL [get_full_name $pin] carries [llength $clocks] clocks, not one"
    incr misses
    continue
  }
  foreach scene {slow fast} {
    edge_arrival $pin [lindex $clocks 0] $scene
  }
  incr reached
}
report "$reached of [llength $memory_pins] memory clock pins reached by a rising edge of one clock at both corners"

set worst {}
set groups {}
set crossing {}
foreach scene {slow fast} {
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 2 \
      > $timing_dir/flat/${mode}_${check}_$scene.txt
    dict set worst $check $scene [worst_by_group ${mode}_${check}_$scene]
    lappend groups {*}[dict keys [dict get $worst $check $scene]]
    report_checks -through $boundary -path_delay $delay -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack -format summary -digits 2 > $timing_dir/flat/${mode}_${check}_${scene}_crossing.txt
    dict set crossing $check $scene [summary_paths ${mode}_${check}_${scene}_crossing]
  }
}

set clocks [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]]
set others [lsort -unique [lmap group $groups {if {$group in $clocks} continue; set group}]]
report "worst slack of each path group, which for register paths is the capturing clock (ps)"
report [format "%-14s %10s %10s %10s %10s" group "setup slow" "setup fast" "hold slow" "hold fast"]
foreach group [concat $clocks $others] {
  set row [format %-14s $group]
  foreach check {setup hold} {
    foreach scene {slow fast} {
      if {[dict exists $worst $check $scene $group]} {
        set slack [dict get $worst $check $scene $group]
        append row [format " %10.2f" $slack]
        if {$slack < 0} {
          incr misses
        }
      } else {
        append row [format " %10s" -]
      }
    }
  }
  report $row
}

# paths through a partition's pins, which neither level's own run sees whole

foreach check {setup hold} {
  foreach scene {slow fast} {
    report "worst $check paths across a partition boundary at the $scene corner"
    set paths [lsort -real -index 2 [dict get $crossing $check $scene]]
    if {[llength $paths] == 0} {
      report "  none"
    }
    foreach path [lrange $paths 0 4] {
      report [format "  %9.2f  %s to %s" [lindex $path 2] [lindex $path 0] [lindex $path 1]]
    }
  }
}

finish_report $misses "negative worst slacks"
