source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(REPORTS_DIR)/spares_routed.txt w]

proc note {text} {
  puts $::report $text
  puts $text
}

# the wires of the scratch session's nets, written into the database path by path as the DEF gives them
proc import_wires {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set count 0
  foreach {entry name routing} [regexp -all -inline -line {^    - (\S+) [^\n]*\n((?:      [^\n]*\n)*)} $text] {
    regsub -all {\\} $name {} name
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "spares: net $name of $path is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set start [string first "+ ROUTED" $routing]
    if {$start < 0} {
      error "spares: net $name has no wires in $path"
    }
    set tokens [regexp -all -inline {\S+} [string range $routing [expr {$start + 8}] end]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x 0
    set y 0
    set index 0
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq ";" || $token eq "+"} {
        break
      }
      if {$token eq "NEW"} {
        incr index
        continue
      }
      if {$token eq "("} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] px py close
        if {$px ne "*"} {
          set x $px
        }
        if {$py ne "*"} {
          set y $py
        }
        if {$close ne ")"} {
          error "spares: net $name: a point with an extension is not read here"
        }
        $encoder addPoint $x $y
        incr index 4
        continue
      }
      if {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx0 dy0 dx1 dy1
        $encoder addRect $dx0 $dy0 $dx1 $dy1
        incr index 7
        continue
      }
      set layer [$::tech findLayer $token]
      if {$layer ne "NULL"} {
        $encoder newPath $layer ROUTED
        incr index
        continue
      }
      set via [$::tech findVia $token]
      if {$via eq "NULL"} {
        error "spares: net $name: '$token' is neither a layer nor a via"
      }
      $encoder addTechVia $via
      incr index
    }
    $encoder end
    incr count
  }
  return $count
}

note "spares: [import_wires $::env(SPARE_WIRES)] nets take their wires from the held route"
set faults [check_wiring]
note "spares: check_wiring finds $faults faults"
if {$faults > 0} {
  error "spares: the imported wires leave $faults faults"
}
global_connect

# timing of the released database and of this one, both read as sign-off reads them, in the func mode
proc worst_slacks {stage} {
  foreach scene [sta::scenes] {
    note [format "spares: %s %s worst setup %.1f ps, worst hold %.1f ps" $stage [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

write_db $::env(ECO_OUTPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_routed $::env(RESULTS_DIR)/spares_routed.spef
worst_slacks "with spares"
close $report
flush stdout
