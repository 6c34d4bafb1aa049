source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common clock_leaves.tcl]

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/gates.txt w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc extract_routed {} {
  set spef $::env(RESULTS_DIR)/gates.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# worst slack in ps at a pin for one scene, setup (max) or hold (min)
proc pin_slack {pin scene delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return NaN
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

# latest rising clock arrival in ps at a pin
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return NaN
  }
  return $late
}

# each lag memory, its clock buffer and the nets that drive its enables
set memories {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set clock_net [[$inst findITerm rclk] getNet]
  set buffer [[driver_of $clock_net] getInst]
  if {![string match clock_macro_* [$buffer getName]] || [[$inst findITerm wclk] getNet] ne $clock_net} {
    error "eco1: [$inst getName] is not clocked by one clock_macro buffer on both pins"
  }
  dict set memories [$inst getName] [list $inst $buffer]
}
if {[dict size $memories] != 16} {
  error "eco1: [dict size $memories] lag memories found, 16 expected"
}

proc memory_figures {stage} {
  dict for {name entry} $::memories {
    set prefix [regsub {u_macro$} $name {}]
    set line [format "%-8s %-50s" $stage [regsub -all {\\} $prefix {}]]
    foreach port {read write} clock {rclk wclk} enable {ren_in wen_in} {
      set macro_pin [get_pins $name/$clock]
      if {$stage eq "before"} {
        set enable_pin [get_pins $name/$enable]
      } else {
        set enable_pin [get_pins ${prefix}u_${port}_gate.u_icg/ENA]
      }
      foreach scene [sta::scenes] {
        set scene [$scene name]
        append line [format " %s %s arrival %6.1f setup %6.1f hold %6.1f" $port $scene \
          [clock_arrival $macro_pin $scene] [pin_slack $enable_pin $scene max] [pin_slack $enable_pin $scene min]]
      }
    }
    note $line
  }
}

# latest arrival in ps at every clock pin of the top's own registers and memories, by scene
proc clock_pin_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    if {[get_property [$pin instance] ref_name] eq "acs_channel"} {
      continue
    }
    dict set arrivals [get_full_name $pin] [lmap scene [sta::scenes] {clock_arrival $pin [$scene name]}]
  }
  return $arrivals
}

# the largest change of arrival against the release over the given pins, at any scene
proc arrival_shift {pins} {
  set worst 0.0
  foreach pin $pins {
    if {![dict exists $::release_arrivals $pin]} {
      continue
    }
    foreach before [dict get $::release_arrivals $pin] scene [sta::scenes] {
      set shift [expr {[clock_arrival [get_pins $pin] [$scene name]] - $before}]
      if {abs($shift) > abs($worst)} {
        set worst $shift
      }
    }
  }
  return $worst
}

extract_routed
set release_arrivals [clock_pin_arrivals]
note "lag memories on the released database: clock pin arrival (ps), enable setup and hold slack (ps) at the macro"
memory_figures before

# scan_en reaches the top's scan flip-flops through a buffer tree; each gate takes its test enable from the
# nearest net of that tree, because the port's own net stays unbuffered under case analysis
set scan_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}

proc nearest_scan_net {x y} {
  set best NULL
  set best_distance Inf
  foreach net $::scan_nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set box [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    } else {
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each macro keeps its clock buffer, whose net now ends at the two gates, placed beside the macro's clock pins.
# Gates in the buffer's place would hang twenty 5.7 fF clock pins at the far end of the shared feed nets, which
# run up to 150 um from their drivers, and slow every register below them. Clock nets keep to M6 and M7 as in
# the flow, whose layer settings do not reach this session.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] .. common clock_layers.tcl]
remove_fillers
global_route -start_incremental

set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_width [$gate_master getWidth]
set clearance [expr {round(2.5 * $dbu)}]
set gates {}
dict for {name entry} $memories {
  lassign $entry inst buffer
  set prefix [regsub {u_macro$} $name {}]
  set buffer_net [[$buffer findITerm Y] getNet]
  set macro [$inst getBBox]
  odb::dbWire_destroy [$buffer_net getWire]

  foreach port {read write} clock {rclk wclk} enable {ren_in wen_in} {
    set pin [[$inst findITerm $clock] getBBox]
    if {[$pin xCenter] - [$macro xMin] < [$macro xMax] - [$pin xCenter]} {
      set x [expr {[$macro xMin] - $clearance - $gate_width}]
    } else {
      set x [expr {[$macro xMax] + $clearance}]
    }
    [$inst findITerm $clock] disconnect
    set gate [odb::dbInst_create $block $gate_master ${prefix}u_${port}_gate.u_icg]
    $gate setLocation $x [$pin yCenter]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $buffer_net
    [$gate findITerm ENA] connect [[$inst findITerm $enable] getNet]
    [$gate findITerm SE] connect [nearest_scan_net $x [$pin yCenter]]
    set gated [odb::dbNet_create $block ${prefix}${port}_clock]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    [$inst findITerm $clock] connect $gated
    lappend gates $gate
  }
  note "eco1: [regsub -all {\\} $prefix {}]u_read_gate.u_icg and u_write_gate.u_icg on [$buffer_net getName]"
}

# only the gates move to legal sites; every other cell stays where it stands
foreach inst [$block getInsts] {
  if {$inst ni $gates && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach gate $gates {
  set_dont_touch [get_cells [$gate getName]]
  lassign [$gate getLocation] x y
  note [format "eco1: %s placed at (%.3f, %.3f)" [regsub -all {\\} [$gate getName] {}] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
write_db $::env(RESULTS_DIR)/gates_placed.odb

# the gates' nets are routed on their own, every other wire stays
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/gates_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $::env(RESULTS_DIR)/gates_routed.odb

extract_routed
note [format "eco1: clock arrival moved by up to %.1f ps against the release" \
  [arrival_shift [dict keys $release_arrivals]]]
note "lag memories after the gates: clock pin arrival (ps), enable setup and hold slack (ps) at the gate"
memory_figures after
foreach scene [sta::scenes] {
  note [format "eco1: %s worst setup %.1f ps, worst hold %.1f ps" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
close $report
flush stdout
