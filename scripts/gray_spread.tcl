source [file join [file dirname [info script]] load_timing.tcl]

# pointer width from the elastic buffer's depth, one bit more than its address
set buffer_source [input_file [setting RTL rtl]/channel/acs_elastic_buffer.sv]
set file [open $buffer_source]
set depths [regexp -all -inline -line {^\s*localparam\s+int\s+DEPTH\s*=\s*(\d+)\s*;} [read $file]]
close $file
if {[llength $depths] != 2} {
  fail "cannot read one DEPTH of the elastic buffer from $buffer_source"
}
set depth [lindex $depths 1]
if {$depth < 2 || ($depth & ($depth - 1)) != 0} {
  fail "the elastic buffer's DEPTH of $depth in $buffer_source is not a power of two"
}
set width [expr {int(round(log($depth) / log(2))) + 1}]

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

set expected {}
foreach prefix $prefixes {
  foreach buffer {u_even_buffer u_odd_buffer} {
    foreach source {write_gray read_gray} {
      lappend expected "$prefix$buffer $source"
    }
  }
}
set expected_count [dict get {acs_channel 4 flat 16} $level]
if {[llength $expected] != $expected_count} {
  fail "[llength $expected] Gray buses expected in $level, not $expected_count"
}

# every first-stage input of a pointer synchronizer, by bus and bit
set found {}
foreach prefix $prefixes {
  foreach pin [get_pins -quiet ${prefix}*.u_sync_*_pointer.stage1*/D] {
    if {![regexp {^(.*)\.u_sync_(write|read)_pointer\.stage1\[(\d+)\]} [get_full_name $pin] -> owner direction bit]} {
      fail "cannot tell the bus and bit of [get_full_name $pin]"
    }
    dict set found "$owner ${direction}_gray" $bit $pin
  }
}

set missing {}
foreach bus $expected {
  if {![dict exists $found $bus]} {
    lappend missing $bus
  }
}
set unexpected {}
foreach bus [dict keys $found] {
  if {$bus ni $expected} {
    lappend unexpected $bus
  }
}
if {[llength $missing] > 0 || [llength $unexpected] > 0} {
  fail "[dict size $found] Gray buses in $level, not $expected_count, missing {[join $missing {, }]}, unexpected {[join $unexpected {, }]}"
}

set all_bits {}
for {set bit 0} {$bit < $width} {incr bit} {
  lappend all_bits $bit
}
foreach bus $expected {
  set bits [lsort -integer [dict keys [dict get $found $bus]]]
  if {$bits ne $all_bits} {
    fail "$bus has first-stage inputs for bits [join $bits { }], not 0 to [expr {$width - 1}] of a $width-bit pointer"
  }
}

report "Gray pointer buses of $level from $inputs"
report "$width-bit pointers of the $depth-word elastic buffer in $buffer_source"
report "spread is that of the late arrivals at the synchronizer inputs, limit 300 ps"
report "bit delay runs from the launching register's clock pin to its synchronizer input, limit 800 ps"
report [format "%-42s %-22s %16s  %s" bus clocks "spread slow fast" "bit delay slow fast"]

set misses 0
foreach bus $expected {
  lassign $bus owner source
  set arrivals {}
  set delays {}
  dict for {bit pin} [dict get $found $bus] {
    set clock_pin [driving_register $pin]
    set register [get_full_name [$clock_pin instance]]
    if {[string first "$owner.$source\[$bit\]" $register] != 0} {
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
  report [format "%-42s %-22s %16s  %s" $bus "$launch to $capture" [figure_text $spread 300] [figure_text $worst 800]]
}

report "[llength $expected] buses"
finish_report $misses
