FLOW_HOME ?= /opt/orfs/flow

FLOW := build/flow
FLOW_THREADS ?= 8
CONSTRAINTS ?= constraints
LEVELS := acs_channel breezeway_acs

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW)/$(1) \
	VERILOG_FILES="$(abspath $(RTL_$(1)))" \
	SDC_FILE=$(abspath $(CONSTRAINTS)/$(1).func.sdc) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(PLACE_ROUTE_EXE)

results = $(FLOW)/$(1)/results/asap7/$(1)/base

# a stamp holds the hashes of a stage's inputs and is rewritten only when they change
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PLACE_ROUTE_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

RTL_COMMON := rtl/acs_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_acs_channel := $(RTL_COMMON) $(sort $(wildcard rtl/channel/*.sv))
RTL_breezeway_acs := $(RTL_acs_channel) $(sort $(wildcard rtl/top/*.sv))
LAYOUT_SCRIPTS = flow/$(1)/config.mk $(sort $(wildcard flow/$(1)/*.tcl)) $(sort $(wildcard flow/common/*.tcl))

CLOCK_PORTS_acs_channel := core_clk even_clk odd_clk
CLOCK_PORTS_breezeway_acs := core_clk apb_clk $(foreach lane,0 1 2 3 4 5 6 7,lane$(lane)_clk)

.PHONY: all synth floorplan place check equivalence early ci model bench signoff clean-flow FORCE
all: place

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
check: $(foreach level,$(LEVELS),check-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),$(eval .PHONY: synth-$(level) floorplan-$(level) place-$(level) check-$(level) early-$(level)))
$(foreach level,$(LEVELS),$(eval synth-$(level): $(FLOW)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(FLOW)/$(level)/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level): $(FLOW)/$(level)/placed.def))

# synthesis

$(FLOW)/%/synth.inputs: FORCE
	$(call stamp,$(RTL_$*) $(CONSTRAINTS)/$*.func.sdc tools/synth.tcl flow/$*/config.mk)

$(FLOW)/%/synth.v: $(FLOW)/%/synth.inputs
	$(call synthesize,$*)
	cp $(call results,$*)/1_2_yosys.v $@

# floorplan: outline, pins, scan swap, macros, taps, power grid

$(FLOW)/%/floorplan.inputs: $(FLOW)/%/synth.v FORCE
	$(call stamp,$(FLOW)/$*/synth.v $(CONSTRAINTS)/$*.func.sdc $(call LAYOUT_SCRIPTS,$*) $(ABSTRACT_$*))

$(FLOW)/%/floorplan.odb: $(FLOW)/%/floorplan.inputs
	$(call orfs,$*) do-1_synth do-floorplan
	cp $(call results,$*)/2_floorplan.odb $@

$(FLOW)/%/floorplan.def: $(FLOW)/%/floorplan.odb
	$(call write_def,$(abspath $<),$(abspath $@))

# placement: global placement, scan stitching, repair, detailed placement

$(FLOW)/%/place.inputs: $(FLOW)/%/floorplan.odb FORCE
	$(call stamp,$(FLOW)/$*/floorplan.odb $(call LAYOUT_SCRIPTS,$*))

$(FLOW)/%/placed.odb: $(FLOW)/%/place.inputs
	$(call orfs,$*) do-place
	cp $(call results,$*)/3_place.odb $@

$(FLOW)/%/placed.def: $(FLOW)/%/placed.odb
	$(call write_def,$(abspath $<),$(abspath $@))
	$(call write_def,$(abspath $(call results,$*))/3_3_place_gp.odb,$(abspath $(FLOW)/$*/global_placed.def))

# partition abstract for the top, one session a corner

ABSTRACT_breezeway_acs := $(FLOW)/acs_channel/acs_channel.lef
$(FLOW)/breezeway_acs/floorplan.inputs: $(ABSTRACT_breezeway_acs)

$(FLOW)/acs_channel/acs_channel.lef: $(FLOW)/acs_channel/placed.odb
	for corner in slow fast typical; do \
	  $(call orfs,acs_channel) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner \
	    > $(FLOW)/acs_channel/abstract_$$corner.log 2>&1; \
	  cp $(call results,acs_channel)/acs_channel_$$corner.lib $(FLOW)/acs_channel/; \
	done
	cp $(call results,acs_channel)/acs_channel.lef $@

# floorplan and scan targets of the placed level

define check_rule
check-$(1): $(FLOW)/$(1)/placed.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/check.tcl RUN_LOG_NAME_STEM=check
endef
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

# the placed partition against its RTL

equivalence: $(FLOW)/acs_channel/placed.odb
	$(call orfs,acs_channel) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist
	$(call prove_equivalent,acs_channel,$(call results,acs_channel)/3_place.v,$(FLOW)/acs_channel/equivalence)

# constraints and taps before routing: the placed partition, the synthesized top

early-acs_channel: $(FLOW)/acs_channel/placed.def
	signoff run signoff/acs_channel.toml --early $< -j $(FLOW_THREADS)

early-breezeway_acs: $(FLOW)/breezeway_acs/synth.v
	signoff run signoff/breezeway_acs.toml --early $< -j $(FLOW_THREADS)

bench:
	signoff run signoff/acs_channel.toml --only design,bench --out build/signoff/bench -j $(FLOW_THREADS)

model:
	model/protocol/run.sh

ci:
	signoff run signoff/acs_channel.toml --only lock,design,bench --out build/signoff/ci_bench -j $(FLOW_THREADS)
	$(MAKE) synth-acs_channel synth-breezeway_acs
	$(MAKE) place-acs_channel
	$(MAKE) equivalence
	$(MAKE) early-acs_channel early-breezeway_acs
	$(MAKE) check-acs_channel

# clock tree, routing, the GDS and the hand-off views have no stage yet, so this stops after placement
signoff: place check equivalence early
	@echo "signoff: the flow ends at placement; clock tree, routing, GDS and hand-off views are missing" >&2
	@exit 1

clean-flow:
	rm -rf $(FLOW)
