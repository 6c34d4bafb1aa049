proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set flow_dir [setting FLOW_DIR build/flow]
set timing_dir [setting TIMING_DIR build/timing]
set constraints_dir [setting CONSTRAINTS constraints]
set constraint_suffix [setting CONSTRAINT_SUFFIX ""]
set level [setting LEVEL ""]
set layouts [dict create acs_channel [setting PARTITION_LAYOUT $flow_dir/acs_channel] \
  breezeway_acs [setting TOP_LAYOUT $flow_dir/breezeway_acs]]
set report_lines {}
set report_file ""

# the router does not flush its output at exit, so a run's verdict and failing rows also go to its report file,
# which is written and closed before the run ends
proc write_report {} {
  if {$::report_file ne ""} {
    set file [open $::report_file w]
    puts $file [join $::report_lines \n]
    close $file
  }
  flush stdout
}

proc fail {text} {
  lappend ::report_lines "FAIL $text"
  puts "FAIL $text"
  write_report
  exit 1
}

if {$level ni {acs_channel breezeway_acs flat}} {
  fail "LEVEL must be acs_channel, breezeway_acs or flat, not '$level'"
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
  return $path
}

# report lines

proc start_report {name} {
  set ::report_name $name
  file mkdir $::timing_dir/$::level
  set ::report_file $::timing_dir/$::level/$name.txt
  file delete $::report_file
}

proc report {text} {
  lappend ::report_lines $text
  puts $text
}

proc finish_report {misses {what "figures over their limits"}} {
  if {$misses > 0} {
    report "FAIL $::report_name of $::level: $misses $what"
  } else {
    report "$::report_name of $::level: no $what"
  }
  write_report
  if {$misses > 0} {
    exit 1
  }
}

proc constraints_file {level mode} {
  return $::constraints_dir/$level$::constraint_suffix.$mode.sdc
}

# corners

set macro_views [dict create \
  acs_channel [list $platform/lib/NLDM/fakeram7_128x64.lib] \
  breezeway_acs [list $platform/lib/NLDM/fakeregfile_128x64.lib [dict get $layouts acs_channel]/acs_channel_CORNER.lib] \
  flat [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]]

proc read_corners {} {
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach {family suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty -corner $corner [input_file $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$suffix]
      }
    }
    foreach view [dict get $::macro_views $::level] {
      read_liberty -corner $corner [input_file [string map [list CORNER $corner] $view]]
    }
  }
}

# a stale or foreign extraction leaves nets without parasitics, which would time as ideal wires. a driver whose net
# has no load, such as an adder's unused output, has no wire to extract and is passed over.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set sections 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
      continue
    }
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) } $line]} {
      continue
    }
    if {$sections == 0 || ![regexp {^ +(\S+)$} $line -> driver]} {
      fail "cannot parse the parasitic annotation report: $line"
    }
    if {[has_loads $driver]} {
      lappend missing $driver
    }
  }
  if {$sections != 2} {
    fail "cannot read the parasitic annotation report: [string trim $text]"
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] nets with loads lack parasitics in whole or in part, such as [join [lrange $missing 0 2] {, }]"
  }
}

proc has_loads {driver} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $driver]
  set object [get_pins -quiet $pattern]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $pattern]
  }
  if {[llength $object] != 1} {
    fail "cannot find the driver $driver of the parasitic annotation report"
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} {
    return 0
  }
  expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

# one level alone

proc pick_stage {stages} {
  set forced [setting STAGE ""]
  if {$forced ne ""} {
    if {$forced ni $stages} {
      fail "STAGE $forced is not one of $stages"
    }
    set stages [list $forced]
  }
  foreach stage $stages {
    if {[file exists [dict get $::layouts $::level]/$stage.odb]} {
      return $stage
    }
  }
  fail "no [join $stages { or }] database of $::level in [dict get $::layouts $::level]"
}

# the final database is timed with the flow's extraction of it, the others with placement estimates
proc read_level {stages} {
  set stage [pick_stage $stages]
  read_corners
  set ::inputs [dict get $::layouts $::level]/$stage.odb
  read_db $::inputs
  if {$stage eq "final"} {
    read_spef [input_file $::timing_dir/$::level/final.spef]
    check_annotation
    append ::inputs " with $::timing_dir/$::level/final.spef"
  } else {
    append ::inputs " with placement estimates"
  }
  if {$stage ne "placed"} {
    set ::clock_tree_built 1
  } else {
    append ::inputs " and ideal clocks"
  }
  read_sdc [input_file [constraints_file $::level func]]
  if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
  }

  # clock wires are estimated on the layer that the level's tree is routed on, as in the flow
  if {$stage ne "final"} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer [dict get {acs_channel M5 breezeway_acs M6} $::level]
    estimate_parasitics -placement
  }
  return $stage
}

# the whole block from each level's final netlist, a partition copy's extraction read below its instance

proc read_flat {mode} {
  read_corners
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram7_128x64.lef
  read_lef $::platform/lef/fakeregfile_128x64.lef
  read_verilog [input_file $::timing_dir/acs_channel/final.v]
  read_verilog [input_file $::timing_dir/breezeway_acs/final.v]
  link_design -hier breezeway_acs

  # linking the hierarchy can give each copy a module name of its own, such as acs_channel_u_channel1
  set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ acs_channel*" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] copies of acs_channel in the top netlist, not 4"
  }
  read_spef [input_file $::timing_dir/breezeway_acs/final.spef]
  foreach partition $partitions {
    read_spef -path $partition [input_file $::timing_dir/acs_channel/final.spef]
  }
  check_annotation
  set ::inputs "the final netlists and extractions in $::timing_dir"

  set ::clock_tree_built 1
  read_sdc [input_file [constraints_file breezeway_acs $mode]]
  set_propagated_clock [all_clocks]
  return $partitions
}

# the memories' clock pins, which at the top may lie behind a clock gate each
set memory_clock_names [dict create fakeram7_128x64 {clk} fakeregfile_128x64 {rclk wclk}]

proc memory_clock_pins {} {
  set pins {}
  dict for {master names} $::memory_clock_names {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      foreach name $names {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
        if {[llength $pin] != 1} {
          fail "[get_full_name $cell] has no clock pin $name"
        }
        lappend pins $pin
      }
    }
  }
  return $pins
}

# arrivals

# {early late} of a rising edge of the clock at the pin, over both transitions there
proc edge_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set early Inf
  set late -Inf
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) } $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late fall_early fall_late]} {
      fail "cannot parse the arrival at [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $edge ne "^"} {
      continue
    }
    foreach {low high} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$low ne "---"} {
        set early [expr {min($early, $low)}]
        set late [expr {max($late, $high)}]
      }
    }
  }
  if {$late == -Inf} {
    fail "no rising edge of $clock reaches [get_full_name $pin] at the $scene corner"
  }
  list $early $late
}
