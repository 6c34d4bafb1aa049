# The release's tree script takes the lag memories' clock pins off the clock before the tree is built. Here the
# gates of release 1.1 drive those pins, so the pins go back onto their gates and the gates' clock pins come off
# instead, to hang on buffers of their own beside the register leaves once the tree stands.
set block [ord::get_db_block]
set gate_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} {
      lappend gate_outputs [$inst findITerm $pin] [[$inst findITerm $pin] getNet]
    }
  }
}

source [file join [file dirname [info script]] .. breezeway_acs clock_tree.tcl]

foreach {iterm net} $gate_outputs {
  $iterm connect $net
}
set ::detached_clock_pins {}
detach_macro_clocks ICGx8DC_ASAP7_75t_L CLK
puts "clock: [expr {[llength $::detached_clock_pins] / 2}] lag-memory gates off the clock until the tree stands"
