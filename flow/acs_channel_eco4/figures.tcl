source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common clock_leaves.tcl]

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/figures_[file rootname [file tail $::env(ECO_OUTPUT)]].spef
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

proc plain {name} {
  regsub -all {\\} $name {}
}

# worst slack in ps over the given pins for one scene, setup (max) or hold (min)
proc worst_slack {pins scene delay} {
  set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return NaN
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

# latest rising core_clk arrival in ps at a pin
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return NaN
  }
  return $late
}

set output [open $::env(ECO_OUTPUT) w]
puts $output "bank clock pin arrival (ps), worst setup and hold slack (ps) over the bank's inputs, and its enable's"
puts $output "slack at ce_in and, where the bank is gated, at the gate's ENA"
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set name [$inst getName]
  set driver [[driver_of [[$inst findITerm clk] getNet]] getInst]
  set feed_net [[$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  set inputs [get_pins -quiet [lmap pin {ce_in we_in addr_in* wd_in*} {string cat $name / $pin}]]
  set line [format "%-44s driver %-44s" [plain $name] [plain [$driver getName]]]
  foreach scene [sta::scenes] {
    set scene [$scene name]
    append line [format " | %s clk %6.1f inputs setup %6.1f hold %6.1f ce_in setup %6.1f hold %6.1f" $scene \
      [clock_arrival [get_pins $name/clk] $scene] [worst_slack $inputs $scene max] [worst_slack $inputs $scene min] \
      [worst_slack [get_pins $name/ce_in] $scene max] [worst_slack [get_pins $name/ce_in] $scene min]]
    if {[$driver findITerm ENA] ne "NULL"} {
      set enable [get_pins [$driver getName]/ENA]
      append line [format " ENA setup %6.1f hold %6.1f" [worst_slack $enable $scene max] [worst_slack $enable $scene min]]
    }
  }
  puts $output $line

  # the feed net's other sinks, whose arrival the gate's input load could move
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $driver} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set line [format "  feed %-24s sink %-44s" [plain [$feed_net getName]] [plain [get_full_name $pin]]]
    foreach scene [sta::scenes] {
      append line [format " | %s arrival %6.1f" [$scene name] [clock_arrival $pin [$scene name]]]
    }
    puts $output $line
  }
}
foreach scene [sta::scenes] {
  puts $output [format "whole partition %s worst setup %.1f ps, worst hold %.1f ps" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $output
flush stdout
