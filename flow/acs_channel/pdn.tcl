add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 that are also the partition's supply pins
define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}

# ring banks: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 -halo 1.08
add_pdn_connect -grid banks -layers {M4 M5}
