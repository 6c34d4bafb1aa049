foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# taps carry no logic and have no simulation model
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(NETLIST_FILE)
