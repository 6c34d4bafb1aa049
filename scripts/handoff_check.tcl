source [file dirname [info script]]/load_timing.tcl

set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set report_file $::env(HANDOFF_REPORT)
file delete $report_file

proc view {name} {
  set path $::handoff/$name
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing view $path"
  }
  return $path
}

# an object query that finds nothing only warns, so a constraint on a missing port would be dropped in silence
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::handoff_COMMAND -quiet {*}$options $pattern]] == 0} {
          error "COMMAND finds no $pattern"
        }
      }
    }
    ::handoff_COMMAND {*}$args
  }]
}

# kit and partition views at each corner; the macros have a typical view only
set partition_views [expr {$level eq "breezeway_acs" ? {acs_channel} : {}}]
set macro [dict get {acs_channel fakeram7_128x64 breezeway_acs fakeregfile_128x64} $level]

define_corners slow fast typical
foreach {corner process} {slow SS fast FF typical TT} {
  foreach vt {LVT RVT SLVT} {
    foreach {family suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$suffix
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  foreach partition $partition_views {
    if {[catch {read_liberty -corner $corner [view ${partition}_$corner.lib]} message]} {
      fail "${partition}_$corner.lib: $message"
    }
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro.lef
foreach partition $partition_views {
  if {[catch {read_lef [view $partition.lef]} message]} {
    fail "$partition.lef: $message"
  }
}

# netlist against the kit and the abstracts
if {[catch {read_verilog [view $level.v]; link_design $level} message]} {
  fail "$level.v: $message"
}
set block [ord::get_db_block]

# the partition's abstract against its timing view, since linking passes over a pin that the abstract lacks
foreach partition $partition_views {
  set pins [lmap term [[[ord::get_db] findMaster $partition] getMTerms] {$term getName}]
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$partition]] {
    if {[get_name $lib_pin] ni $pins} {
      fail "$partition.lef has no pin [get_name $lib_pin], which its timing view has"
    }
  }
}

# the level's own abstract and timing views carry exactly the netlist's ports
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {[catch {read_lef [view $level.lef]} message]} {
  fail "$level.lef: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef holds no macro $level"
}
set signal_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$term getName]
  }
}
set signal_pins [lsort $signal_pins]
if {$signal_pins ne $ports} {
  set missing [lmap port $ports {if {$port in $signal_pins} continue; set port}]
  set extra [lmap pin $signal_pins {if {$pin in $ports} continue; set pin}]
  fail "$level.lef differs from the netlist's ports: missing {$missing}, extra {$extra}"
}

# timing views of the level itself, read last so that the netlist is already linked; the three share one
# library name, so each is found by its file
foreach corner {slow fast typical} {
  if {[catch {read_liberty -corner $corner [view ${level}_$corner.lib]} message]} {
    fail "${level}_$corner.lib: $message"
  }
}
set checked 0
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  if {[file normalize [file dirname [$library filename]]] ne [file normalize $handoff]} continue
  set cell [$library find_liberty_cell $level]
  if {$cell eq "NULL"} continue
  set names [lsort [lmap lib_pin [get_lib_pins -of_objects $cell] {get_name $lib_pin}]]
  if {$names ne $ports} {
    set missing [lmap port $ports {if {$port in $names} continue; set port}]
    set extra [lmap name $names {if {$name in $ports} continue; set name}]
    fail "[file tail [$library filename]] differs from the netlist's ports: missing {$missing}, extra {$extra}"
  }
  report "[file tail [$library filename]]: [llength $names] pins, as the netlist"
  incr checked
}
$libraries finish
if {$checked != 3} {
  fail "$checked timing views of $level in $handoff, not 3"
}

# extraction
if {[catch {read_spef [view $level.spef]} message]} {
  fail "$level.spef: $message"
}
check_annotation

# constraints, then a path at every corner
if {[catch {read_sdc [view $level.$mode.sdc]} message]} {
  fail "$level.$mode.sdc: $message"
}
# the timing engine's own messages, given on the first update, are shown and passed over
with_output_to_variable text {check_setup -no_clock -generated_clocks -loops}
set problems {}
foreach line [split $text \n] {
  if {[regexp {^\[(INFO|WARNING) } $line]} {
    if {![regexp {^\[WARNING STA-1122\] } $line]} {
      puts $line
    }
  } elseif {[string trim $line] ne ""} {
    lappend problems $line
  }
}
if {[llength $problems] > 0} {
  fail "$level.$mode.sdc: [join $problems \n]"
}
foreach corner {slow fast typical} {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format end -digits 1}
    set worst {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $endpoint]
        }
      }
    }
    if {$worst eq ""} {
      fail "$level $mode $corner: no $check path\n$text"
    }
    report "$level $mode $corner $check: worst slack [lindex $worst 0] ps at [lindex $worst 1]"
  }
}
report "handoff-check $level $mode: views read back"
write_report
