source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common clock_leaves.tcl]

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/gates.txt w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc plain {name} {
  regsub -all {\\} $name {}
}

# each ring bank, the buffer that clocks it alone, and the nets on the buffer's input and the bank's chip enable
set banks {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  set buffer [[driver_of $clock_net] getInst]
  if {![string match clock_macro_* [$buffer getName]] || [llength [$clock_net getITerms]] != 2} {
    error "eco4: [plain [$inst getName]] is not clocked alone by a clock_macro buffer"
  }
  set enable_net [[$inst findITerm ce_in] getNet]
  if {$enable_net eq "NULL"} {
    error "eco4: [plain [$inst getName]] has no net on ce_in"
  }
  dict set banks [$inst getName] [list $inst $buffer [[$buffer findITerm A] getNet] $clock_net $enable_net]
}
if {[dict size $banks] != 4} {
  error "eco4: [dict size $banks] ring banks found, 4 expected"
}

# scan_en reaches the partition's clock gates through a buffer tree; each gate takes its test enable from the
# nearest net of that tree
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

# Each gate takes its buffer's place on the same feed net and drives the buffer's net to the bank, so the bank's
# clock pin keeps its arrival. A gate behind the buffer would delay the bank's clock by a gate delay, and its
# inputs meet hold at FF by only a few picoseconds.
remove_fillers
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gates {}
set touched {}
dict for {name entry} $banks {
  lassign $entry inst buffer feed_net clock_net enable_net
  set prefix [regsub {u_bank\.u_macro$} $name {}]
  lassign [$buffer getLocation] x y
  set orientation [$buffer getOrient]
  set buffer_name [$buffer getName]
  set buffer_master [[$buffer getMaster] getName]
  odb::dbInst_destroy $buffer
  note "eco4: removed $buffer_name ($buffer_master), which clocked [plain $name] from [plain [$feed_net getName]]"

  set gate [odb::dbInst_create $block $gate_master ${prefix}u_bank_gate.u_icg]
  $gate setOrient $orientation
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set scan_net [nearest_scan_net $x $y]
  [$gate findITerm CLK] connect $feed_net
  [$gate findITerm GCLK] connect $clock_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_net
  lappend gates $gate
  set gate_name [plain [$gate getName]]
  note "eco4: added $gate_name (ICGx8DC_ASAP7_75t_L) in its place"
  note "eco4:   $gate_name/CLK on [plain [$feed_net getName]], GCLK on [plain [$clock_net getName]] to [plain $name]/clk"
  note "eco4:   $gate_name/ENA on [plain [$enable_net getName]], the net of [plain $name]/ce_in"
  note "eco4:   $gate_name/SE on [plain [$scan_net getName]]"
  foreach net [list $feed_net $clock_net $enable_net $scan_net] {
    dict set touched [$net getName] $net
  }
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
set dbu [$block getDbUnitsPerMicron]
foreach gate $gates {
  set_dont_touch [get_cells [$gate getName]]
  lassign [$gate getLocation] x y
  note [format "eco4: %s placed at (%.3f, %.3f)" [plain [$gate getName]] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
check_placement
global_connect

# the touched nets are routed again in the held route, every other net keeps its wires
set file [open $::env(RESULTS_DIR)/routed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
set file [open $::env(RESULTS_DIR)/gate_cells.txt w]
foreach gate $gates {
  puts $file [$gate getName]
}
close $file
note "eco4: [llength $gates] gates added, [llength $gates] buffers removed, [dict size $touched] nets touched"

write_db $::env(ECO_OUTPUT)
write_def $::env(RESULTS_DIR)/changed.def
close $report
flush stdout
