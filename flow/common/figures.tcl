source [file join [file dirname [info script]] check_helpers.tcl]

# stage figures: slack at each corner, clock insertion and skew, area and utilization, into reports/STAGE_figures.txt

# a hardened partition is a block of the design's own, not one of the platform's fake memories
proc is_partition {instance} {
  set master [[ord::get_db] findMaster [get_property $instance ref_name]]
  expr {$master ne "NULL" && [$master isBlock] && ![string match fake* [$master getName]]}
}

# {pin early late} at the register and memory clock pins of a clock; partitions' pins are timed by their views
proc clock_arrivals {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[is_partition [$pin instance]]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 2 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [get_full_name $pin] $early $late
    }
  }
  return $arrivals
}

# latency of a partition's registers behind its clock pin, from its timing view of the scene, at the pin's slew
proc view_latency {pin scene} {
  set master [get_property [$pin instance] ref_name]
  set library [lsearch -inline $::env([string toupper $scene]_LIB_FILES) *${master}_$scene.lib]
  set file [open $library]
  set text [read $file]
  close $file
  set group [string first max_clock_tree_path $text [string first "pin(\"[get_name $pin]\")" $text]]
  regexp -start $group {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template latencies
  regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> slews
  set slews [split $slews ,]
  set latencies [split $latencies ,]
  set slew [get_property $pin slew_max_rise]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set l0 [lindex $latencies [expr {$i - 1}]]
  set l1 [lindex $latencies $i]
  expr {$l0 + ($l1 - $l0) * ($slew - $s0) / ($s1 - $s0)}
}

# {pin latest middle} at the partitions' clock pins of a clock, and {pin latency} of their registers, which adds
# the latency of their views to the middle of early and late arrival at the pin
proc partition_pins {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![is_partition [$pin instance]] || $clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 2 $pin
    set text [sta::redirect_string_end]
    regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
    lappend arrivals $pin $late [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc partition_latencies {clock scene} {
  set latencies {}
  foreach {pin late middle} [partition_pins $clock $scene] {
    lappend latencies [get_full_name $pin] [expr {$middle + [view_latency $pin $scene]}]
  }
  return $latencies
}

proc report_figures {stage} {
  set lines {}
  set ps [expr {[sta::time_sta_ui 1e-12]}]
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend lines [format "%-36s %8.1f" setup_wns_${name}_ps [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    lappend lines [format "%-36s %8.1f" setup_tns_${name}_ps [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    lappend lines [format "%-36s %8.1f" hold_wns_${name}_ps [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    lappend lines [format "%-36s %8.1f" hold_tns_${name}_ps [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    foreach clock [all_clocks] {
      set clock [get_name $clock]
      set latest -Inf
      set earliest Inf
      set highest -Inf
      set count 0
      foreach {pin early late} [clock_arrivals $clock $name] {
        set latest [expr {max($latest, $late / $ps)}]
        set middle [expr {($early + $late) / 2 / $ps}]
        set earliest [expr {min($earliest, $middle)}]
        set highest [expr {max($highest, $middle)}]
        incr count
      }
      if {$count == 0} {
        continue
      }
      lappend lines [format "%-36s %8.1f" ${clock}_insertion_${name}_ps $latest]
      lappend lines [format "%-36s %8.1f" ${clock}_skew_${name}_ps [expr {$highest - $earliest}]]

      # with partitions, the spread of the middle arrivals over their registers (by their views) and the top's own
      set partitions [partition_latencies $clock $name]
      if {[llength $partitions] > 0} {
        set values [dict values $partitions]
        set low [expr {min($earliest, [tcl::mathfunc::min {*}$values] / $ps)}]
        set high [expr {max($highest, [tcl::mathfunc::max {*}$values] / $ps)}]
        set pins [lmap {pin late middle} [partition_pins $clock $name] {set late}]
        lappend lines [format "%-36s %8.1f" ${clock}_partition_pin_${name}_ps [expr {[tcl::mathfunc::max {*}$pins] / $ps}]]
        lappend lines [format "%-36s %8.1f" ${clock}_partition_latency_${name}_ps \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values] / $ps}]]
        lappend lines [format "%-36s %8.1f" ${clock}_block_spread_${name}_ps [expr {$high - $low}]]
      }
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set utilization [utilization $block]
  lappend lines [format "%-36s %8.1f" area_um2 [expr {$utilization / 100 * [$core dx] * double([$core dy]) / $dbu / $dbu}]]
  lappend lines [format "%-36s %8.1f" utilization_pct $utilization]
  lappend lines [format "%-36s %8d" instances [llength [$block getInsts]]]

  set report [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
  puts $report [join $lines \n]
  close $report
  puts "figures of $stage:\n[join $lines \n]"
}
