PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/breezeway_acs
COMMON_DIR := $(PROJECT_DIR)/flow/common
PARTITION_DIR := $(PROJECT_DIR)/build/flow/acs_channel

export DESIGN_NAME = breezeway_acs
export PLATFORM = asap7

# synthesis, with the partition as a black box
export SYNTH_BLACKBOXES = acs_channel
# the accumulators' 32-bit adds follow a regfile read in one cycle, so they are built for speed
export SYNTH_GOAL = speed
export CORNER = WC
# the first Vt named gives the flip-flops and clock buffers. a build for speed took 24% SLVT cells when
# offered them, against a limit of 25% before repair, and met the clock by the estimate with LVT alone
export ASAP7_USE_VT = LVT RVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# corners and macros, with the partition's views written from its routed database
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_DIR)/acs_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/acs_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/acs_channel_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/acs_channel_typical.lib
export ADDITIONAL_GDS = $(PARTITION_DIR)/final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan, with the strip sized from the partition's outline
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# signals route up to M7 and cross the partitions on M6 and M7, where the core_clk trunk runs too,
# while M8 and M9 carry the grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_checks.tcl
export SKIP_REPORT_METRICS = 1

# clock tree: the trunk and binary tree by script, a built tree only below the branch of the top region and on apb_clk
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets {clock_top_region_output apb_clk}
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 10

# routing and final report
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/clock_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_figures.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/supply_layers.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_figures.tcl
