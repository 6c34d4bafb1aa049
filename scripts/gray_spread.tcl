source [file join [file dirname [info script]] load_timing.tcl]

start_report gray_spread
switch $level {
  acs_channel {
    read_level {final cts placed}
    set prefixes {{}}
  }
  flat {
    set prefixes [lmap partition [read_flat func] {string cat $partition /}]
  }
  default {
    fail "the Gray buses lie inside the partitions, so they are measured at acs_channel or flat"
  }
}

proc only_clock {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is clocked by [llength $clocks] clocks, not one"
  }
  return [lindex $clocks 0]
}

# the clock pin of the register that drives a pin through buffers and inverters alone
proc driving_register {pin} {
  while {true} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "[get_full_name $pin] has [llength $drivers] drivers"
    }
    set cell [[lindex $drivers 0] instance]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] == 1} {
      return [lindex $clock_pins 0]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      fail "[get_full_name $pin] is driven through [get_full_name $cell], which is neither a buffer nor an inverter"
    }
    set pin [lindex $inputs 0]
  }
}

proc figure_text {values limit} {
  set text [format "%7.1f %7.1f" {*}$values]
  if {[tcl::mathfunc::max {*}$values] > $limit} {
    incr ::misses
    append text " over"
  }
  return $text
}

report "Gray pointer buses of $level from $inputs"
report "spread is that of the late arrivals at the synchronizer inputs, limit 300 ps"
report "bit delay runs from the launching register's clock pin to its synchronizer input, limit 800 ps"
report [format "%-42s %-22s %16s  %s" bus clocks "spread slow fast" "bit delay slow fast"]

set misses 0
set buses 0
foreach prefix $prefixes {
  foreach buffer {u_even_buffer u_odd_buffer} {
    foreach {source synchronizer} {write_gray u_sync_write_pointer read_gray u_sync_read_pointer} {
      set inputs {}
      foreach pin [get_pins -quiet $prefix$buffer.$synchronizer.stage1*/D] {
        if {![regexp {stage1\[(\d+)\]} [get_full_name $pin] -> bit]} {
          fail "cannot tell the bit of [get_full_name $pin]"
        }
        dict set inputs $bit $pin
      }
      set bits [lsort -integer [dict keys $inputs]]
      if {$bits ne {0 1 2 3 4 5}} {
        fail "$prefix$buffer.$synchronizer has first-stage inputs for bits [expr {$bits eq "" ? "none" : $bits}], not 0 to 5"
      }

      set arrivals {}
      set delays {}
      dict for {bit pin} $inputs {
        set clock_pin [driving_register $pin]
        set register [get_full_name [$clock_pin instance]]
        if {[string first "$prefix$buffer.$source\[$bit\]" $register] != 0} {
          fail "[get_full_name $pin] is driven by $register, not by $source\[$bit\]"
        }
        set launch [only_clock $clock_pin]
        set capture [only_clock [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"]]
        foreach scene {slow fast} {
          set late [lindex [edge_arrival $pin $launch $scene] 1]
          set clock_late [lindex [edge_arrival $clock_pin $launch $scene] 1]
          dict lappend arrivals $scene $late
          dict lappend delays $scene [expr {$late - $clock_late}]
        }
      }

      set spread {}
      set worst {}
      foreach scene {slow fast} {
        set late_arrivals [dict get $arrivals $scene]
        lappend spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
        lappend worst [tcl::mathfunc::max {*}[dict get $delays $scene]]
      }
      report [format "%-42s %-22s %16s  %s" "$prefix$buffer $source" "$launch to $capture" \
        [figure_text $spread 300] [figure_text $worst 800]]
      incr buses
    }
  }
}

report "$buses buses"
finish_report $misses
