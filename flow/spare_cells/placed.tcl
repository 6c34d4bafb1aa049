# each group's place and the nets that the router must connect: the tie nets and the clock leaves that gained a
# spare flip-flop
set changed {}
foreach inst $spares {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[string match *_tie_0 $name]} {
    puts $report [format "group %s at (%.3f, %.3f)" [regsub {_tie_0$} $name {}] [microns $x] [microns $y]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getName] ni $changed} {
      lappend changed [$net getName]
    }
  }
  # the clock wire that a spare flip-flop adds to its leaf: the distance to the nearest other register there
  if {[string match *_flop $name]} {
    set clock [$inst findITerm CLK]
    set box [$clock getBBox]
    set stub Inf
    foreach iterm [[$clock getNet] getITerms] {
      if {$iterm ne $clock && [$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
        set other [$iterm getBBox]
        set stub [expr {min($stub, abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter]))}]
      }
    }
    puts $report [format "clock %s on %s, %.1f um from its nearest sink" $name [[$clock getNet] getName] [microns $stub]]
  }
}
set file [open $::env(RESULTS_DIR)/spare_nets.txt w]
puts $file [join $changed \n]
close $file
puts $report "spares: [llength $spares] cells, [llength $changed] nets to route"

write_db $::env(RESULTS_DIR)/spares_placed.odb
write_def $::env(RESULTS_DIR)/spares_placed.def
close $report
flush stdout
