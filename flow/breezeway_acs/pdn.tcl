add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps for the top's own cells, the mesh on M8 and M9, whose M9 straps are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
# Straps under 0.5 um need only 0.04 um of spacing in the LEF's table, against 0.5 um and 1.0 um for wider ones,
# so narrow straps carry the most metal: 46% of each layer a rail
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# cut pitches keep the stacked V6 and V7 cuts and the V8 arrays at the spacing the deck wants. Two cut rows keep
# the M6 and M7 pads of a stack at 0.11 um, so that M6 stays open for signals between the stacks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: full via stacks from the M8 mesh down to their M5 supply pins, and the top's own M5 straps held
# 1.08 um off their edges, where they would short the partitions' M5 pins. The top's drop at a partition is
# mostly in these stacks, because the analysis draws a partition's current at the middle of each of its pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells acs_channel -halo 1.08
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# lag memories: M5 straps of their own every 1.08 um a rail, so that every M4 supply bar reaches one within
# 0.54 um, with stacks up to M8
define_pdn_grid -name lag_memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.08
add_pdn_stripe -grid lag_memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid lag_memories -layers {M4 M5}
add_pdn_connect -grid lag_memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
