add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps for the top's own cells, the mesh on M8 and M9, whose M9 straps are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# cut pitches keep the stacked V6 and V7 cuts and the V8 arrays at the spacing the deck wants
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: via stacks from the M8 mesh down to their M5 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells acs_channel
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# lag memories: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name lag_memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.08
add_pdn_connect -grid lag_memories -layers {M4 M5}
