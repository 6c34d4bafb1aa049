foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# lengths and polarities of the partition's chains, by scan_in bit
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)]} {
  set handle [open $::env(PARTITION_CHAINS)]
  set text [read $handle]
  close $handle
  foreach {-> bit length} [regexp -all -inline {\+length(\d+)=(\d+)} $text] {
    dict set partition_chains $bit length $length
  }
  foreach {-> bit inverted} [regexp -all -inline {\+inverted(\d+)=(\d)} $text] {
    dict set partition_chains $bit inverted $inverted
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# the scan inputs and scan_out ports that a net reaches through buffers and inverters,
# each with the number of inverters on the way
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list partition $iterm $inversions]
        }
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend loads [list flop $iterm $inversions]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend loads [list latch $iterm $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [output_net $inst Y] $inversions
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [output_net $inst Y] [expr {$inversions + 1}]
      }
    }
  }
  return $loads
}

set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {$bterm getName} else continue
}]]
if {[llength $scan_inputs] == 0} {
  error "no scan_in port"
}

set visited {}
set partitions_used {}
set arguments {}
set total_flops 0
set total_latches 0
set failures 0

foreach input $scan_inputs {
  regexp {\[(\d+)\]} $input -> chain
  set output [regsub scan_in $input scan_out]
  set net [[$block findBTerm $input] getNet]
  set last $input
  set flops 0
  set partition_flops 0
  set latches 0
  set inversions 0
  set partitions {}
  set end ""

  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind load path_inversions
    incr inversions $path_inversions

    if {$kind eq "port"} {
      set end [$load getName]
      break
    }

    set inst [$load getInst]
    set name [$inst getName]
    if {$kind eq "partition"} {
      set pin [[$load getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> bit
      set name $name/$pin
    }
    if {[dict exists $visited $name]} {
      set end "$name reached a second time"
      break
    }
    dict set visited $name $chain

    switch $kind {
      flop {
        incr flops
        incr inversions
        set net [output_net $inst QN]
      }
      latch {
        incr latches
        set net [output_net $inst Q]
      }
      partition {
        if {![dict exists $partition_chains $bit length]} {
          set end "$name, which has no traced chain"
          break
        }
        incr partition_flops [dict get $partition_chains $bit length]
        incr inversions [dict get $partition_chains $bit inverted]
        lappend partitions $name
        lappend partitions_used $name
        set net [output_net $inst [regsub scan_in $pin scan_out]]
      }
    }
    set last $name
  }

  if {$end ne $output} {
    puts "chain $chain: $input does not reach $output ($end)"
    incr failures
    continue
  }

  set length [expr {$flops + $partition_flops}]
  set inverted [expr {$inversions % 2}]
  set line "chain $chain: $input to $output, $length flip-flops"
  if {[llength $partitions] > 0} {
    append line " ($partition_flops through [join $partitions {, }])"
  }
  append line ", $latches lockup [expr {$latches == 1 ? {latch} : {latches}}], [expr {$inverted ? {inverted} : {not inverted}}]"
  puts $line
  lappend arguments "+length$chain=$length" "+inverted$chain=$inverted"
  incr total_flops $flops
  incr total_latches $latches
}

# totals against the swap and stitch reports of the same layout
set handle [open $::env(SWAP_LOG)]
set swapped [regexp -inline {scan swap: (\d+) flip-flops} [read $handle]]
close $handle
set handle [open $::env(STITCH_LOG)]
set stitched [regexp -inline {scan chains: (\d+), \d+ flip-flops on \S+, \d+ other clocks, (\d+) lockup latches} [read $handle]]
close $handle
if {$swapped eq "" || $stitched eq ""} {
  error "no scan swap or scan chains line in $::env(SWAP_LOG) and $::env(STITCH_LOG)"
}
lassign $swapped -> swapped_flops
lassign $stitched -> stitched_chains stitched_latches

set scan_flops 0
set partition_scan_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isBlock]} {
    incr partition_scan_inputs [llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] scan_in*]]
  }
}

puts "stitcher: $stitched_chains chains, $swapped_flops flip-flops swapped, $stitched_latches lockup latches"
puts "layout: [llength $scan_inputs] chains, $scan_flops scan flip-flops, $partition_scan_inputs partition chains"
puts "traced: [expr {[llength $arguments] / 2}] chains, $total_flops flip-flops of this level, $total_latches lockup latches,\
  [llength $partitions_used] partition chains"
if {$stitched_chains != [llength $scan_inputs] || $swapped_flops != $total_flops || $scan_flops != $total_flops
    || $stitched_latches != $total_latches || $partition_scan_inputs != [llength $partitions_used]} {
  incr failures
}

if {$failures > 0} {
  error "scan chains differ from the stitcher's report or the layout"
}

set handle [open $::env(CHAINS_FILE) w]
puts $handle [join $arguments]
close $handle
