source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/edit.txt w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc plain {name} {
  regsub -all {\\} $name {}
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco5: [llength $found] cells match $pattern, 1 expected"
  }
  return [lindex $found 0]
}

# a buffer of the inverter's own width and threshold voltage, so that it takes the inverter's site as it stands; a
# plain buffer before one with the f suffix
proc same_width_buffer {inverter} {
  set master [$inverter getMaster]
  if {![regexp {^INVx\d+_(ASAP7_75t_[A-Z]+)$} [$master getName] -> library]} {
    error "eco5: [plain [$inverter getName]] is a [$master getName], not an inverter"
  }
  set candidates {}
  foreach lib [$::db getLibs] {
    foreach buffer [$lib getMasters] {
      if {[regexp "^BUFx\\d+(f?)_$library\$" [$buffer getName] -> suffix] && [$buffer getWidth] == [$master getWidth]} {
        lappend candidates [list $suffix [$buffer getName] $buffer]
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "eco5: no buffer has the width of [$master getName]"
  }
  return [lindex [lsort -index 0 [lsort -index 1 $candidates]] 0 2]
}

# Each lane word now goes straight from the lane pins to the storage. The word register's output drove the
# storage's data inputs through one inverter, which becomes a buffer of the same width in the same site, fed from
# the net on the register's data pin. The word registers stay in place with their scan links and drive nothing else.
set touched {}
set buffers {}
foreach side {even odd} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set register [find_one "u_${side}_buffer.input_word\\\[$bit\\\]*"]
    set word_net [[$register findITerm D] getNet]
    set output_net [[$register findITerm QN] getNet]
    set inverters {}
    foreach iterm [$output_net getITerms] {
      set load [$iterm getInst]
      if {$load eq $register || [[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$load getName]]} {
        continue
      }
      lappend inverters [$iterm getInst]
    }
    if {[llength $inverters] != 1} {
      error "eco5: [plain [$register getName]] drives [llength $inverters] cells besides its scan link, 1 expected"
    }
    set inverter [lindex $inverters 0]
    set old_master [[$inverter getMaster] getName]
    set buffer [same_width_buffer $inverter]
    set storage_net [[$inverter findITerm Y] getNet]
    $inverter swapMaster $buffer
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $word_net
    set name [plain [$inverter getName]]
    note "eco5: $name $old_master -> [$buffer getName], A from [plain [$output_net getName]] to\
      [plain [$word_net getName]] (the data pin's net of [plain [$register getName]]), Y on\
      [plain [$storage_net getName]] with [expr {[llength [$storage_net getITerms]] - 1}] loads"
    lappend buffers $inverter
    foreach net [list $word_net $output_net $storage_net] {
      dict set touched [$net getName] $net
    }
  }

  # the open flag follows the lane side's synchronized reset, which the core side's lane reset synchronizer
  # also takes
  set register [find_one "u_${side}_buffer.input_open*"]
  set old_net [[$register findITerm D] getNet]
  set reset_net [[[find_one "u_${side}_buffer.u_sync_lane_reset.stage1*"] findITerm D] getNet]
  [$register findITerm D] disconnect
  [$register findITerm D] connect $reset_net
  note "eco5: [plain [$register getName]]/D from [plain [$old_net getName]] to [plain [$reset_net getName]]"
  if {[llength [$old_net getITerms]] < 2} {
    error "eco5: [plain [$old_net getName]] is left without a load"
  }
  foreach net [list $old_net $reset_net] {
    dict set touched [$net getName] $net
  }
}
check_placement

# the touched nets are routed again in the held route, every other net keeps its wires
set file [open $::env(RESULTS_DIR)/routed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
set file [open $::env(RESULTS_DIR)/edited_cells.txt w]
foreach buffer $buffers {
  puts $file [$buffer getName]
}
close $file
note "eco5: [llength $buffers] inverters made buffers, 2 data pins moved, [dict size $touched] nets touched"

write_db $::env(ECO_OUTPUT)
write_def $::env(RESULTS_DIR)/changed.def
close $report
flush stdout
