add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps for the top's own cells, the mesh on M8 and M9, whose M9 straps are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
# The partitions draw their current through the via stacks where M8 crosses their M5 straps. M8 straps of 1.6 um
# every 10.8 um gave 3.6% of drop at the partitions, over the top's 2% share, and a stack under a strap that
# wide leaves M6 pads taller than the deck's 640 nm. Narrow M8 straps at a short pitch give more stacks with
# small pads.
add_pdn_stripe -grid top -layer M8 -width 0.544 -spacing 0.544 -pitch 3.2 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# cut pitches keep the stacked V6 and V7 cuts and the V8 arrays at the spacing the deck wants
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: via stacks from the M8 mesh down to their M5 supply pins, and the top's own M5 straps held
# 1.08 um off their edges, where they would short the partitions' M5 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells acs_channel -halo 1.08
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# lag memories: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name lag_memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.08
add_pdn_connect -grid lag_memories -layers {M4 M5}
