include $(dir $(lastword $(MAKEFILE_LIST)))../breezeway_acs/config.mk

# the release's top settings at the grade's clock, in a results folder of the grade's own, over the grade's partition
export DESIGN_NICKNAME = breezeway_acs_1250
PARTITION_DIR := $(PROJECT_DIR)/build/flow/acs_channel_1250

# repair may take SLVT cells on the critical cones, as in the partition
export ASAP7_USE_VT = LVT RVT SLVT

# clock tree through the lag memories' gates
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/breezeway_acs_1250/clock_tree.tcl

# the tree builder spends skew on setup where it pays, which at 800 ps spread the top region's registers over
# 165 ps; the block-wide limit of 100 ps leaves the top region 45 ps beside the partitions' 20 ps and their offset
export CTS_ARGS = -clk_nets {clock_top_region_output apb_clk} -max_skew 45
