source [file join [file dirname [info script]] partitions.tcl]
source [file join [file dirname [info script]] pins.tcl]
