include $(dir $(lastword $(MAKEFILE_LIST)))../acs_channel/config.mk

# the release's partition settings at the grade's clock, in a results folder of the grade's own
export DESIGN_NICKNAME = acs_channel_1250
