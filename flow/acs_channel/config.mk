PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/acs_channel
COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = acs_channel
export PLATFORM = asap7

# synthesis
export CORNER = WC
# the first Vt named gives the flip-flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin, and the platform's own list is assigned after this file
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# corners and macros
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_checks.tcl
export SKIP_REPORT_METRICS = 1

# clock tree, with timing repaired once the constraints are read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 10

# routing and final report
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/clock_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_figures.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_figures.tcl
