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
	FUNC_SDC_FILE=$(abspath $(CONSTRAINTS)/$(1).func.sdc) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(PLACE_ROUTE_EXE)

results = $(FLOW)/$(1)/results/asap7/$(1)/base
reports = $(FLOW)/$(1)/reports/asap7/$(1)/base

# the layout that the project's own checks take for each level, the flow's name for its results, and the suffix
# of its constraints' file names: the release's, an ECO's top, or another grade's
TOP_LAYOUT ?= $(FLOW)/breezeway_acs
PARTITION_LAYOUT ?= $(FLOW)/acs_channel
TOP_NICKNAME ?= breezeway_acs
PARTITION_NICKNAME ?= acs_channel
CONSTRAINT_SUFFIX ?=
layout = $(if $(filter breezeway_acs,$(1)),$(TOP_LAYOUT),$(if $(filter acs_channel,$(1)),$(PARTITION_LAYOUT),$(FLOW)/$(1)))
nickname = $(if $(filter breezeway_acs,$(1)),$(TOP_NICKNAME),$(if $(filter acs_channel,$(1)),$(PARTITION_NICKNAME),$(1)))
layout_results = $(call layout,$(1))/results/asap7/$(call nickname,$(1))/base
layout_sdc = $(CONSTRAINTS)/$(1)$(CONSTRAINT_SUFFIX).$(2).sdc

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

.PHONY: all synth floorplan place cts route gds layout views pictures check equivalence early ci model bench signoff signoff-earlier \
	clean-flow FORCE
all: layout

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
gds layout: $(foreach level,$(LEVELS),gds-$(level))
check: $(foreach level,$(LEVELS),check-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),$(eval .PHONY: synth-$(level) floorplan-$(level) place-$(level) cts-$(level) \
	global-route-$(level) route-$(level) eco-$(level) gds-$(level) check-$(level) early-$(level)))
$(foreach level,$(LEVELS),$(eval synth-$(level): $(FLOW)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(FLOW)/$(level)/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level): $(FLOW)/$(level)/placed.def))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(FLOW)/$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval global-route-$(level): $(FLOW)/$(level)/global_routed.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(FLOW)/$(level)/routed.odb))
$(foreach level,$(LEVELS),$(eval eco-$(level): $(FLOW)/$(level)/eco.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(FLOW)/$(level)/final.gds))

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

# clock trees, then timing repair on them

$(FLOW)/%/cts.inputs: $(FLOW)/%/placed.odb FORCE
	$(call stamp,$(FLOW)/$*/placed.odb $(call LAYOUT_SCRIPTS,$*))

$(FLOW)/%/cts.odb: $(FLOW)/%/cts.inputs
	$(call orfs,$*) do-cts
	cp $(call results,$*)/4_cts.odb $@

# global route with repair, detailed route and fill

$(FLOW)/%/route.inputs: $(FLOW)/%/cts.odb FORCE
	$(call stamp,$(FLOW)/$*/cts.odb $(call LAYOUT_SCRIPTS,$*))

$(FLOW)/%/global_routed.odb: $(FLOW)/%/route.inputs
	$(call orfs,$*) do-5_1_grt
	cp $(call results,$*)/5_1_grt.odb $@

$(FLOW)/%/routed.odb: $(FLOW)/%/global_routed.odb
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$*)/5_route.odb $@

# ECO on the routed database: each mode in a session of its own repairs setup and hold at both corners where it
# misses, the func round first, and both modes are then timed again on the result, so that a repair in one mode
# cannot leave the other broken. The result replaces the flow's routed database ahead of the final report.

eco_session = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco_$(2)_$(3) \
	ECO_MODE=$(2) ECO_STEP=$(3) ECO_REPAIR=$(if $(filter repair,$(3)),1,0) ECO_SDC=$(abspath $(CONSTRAINTS)/$(1).$(2).sdc) \
	ECO_INPUT=$(abspath $(4)) ECO_OUTPUT=$(if $(5),$(abspath $(5)))

$(FLOW)/%/eco.inputs: $(FLOW)/%/routed.odb FORCE
	$(call stamp,$(FLOW)/$*/routed.odb $(CONSTRAINTS)/$*.func.sdc $(CONSTRAINTS)/$*.shift.sdc $(call LAYOUT_SCRIPTS,$*))

$(FLOW)/%/eco.odb: $(FLOW)/%/eco.inputs
	rm -f $(call reports,$*)/eco_*_repair.txt $(call reports,$*)/eco_*_final.txt
	$(call eco_session,$*,func,repair,$(FLOW)/$*/routed.odb,$(FLOW)/$*/eco_func.odb)
	$(call eco_session,$*,shift,repair,$(FLOW)/$*/eco_func.odb,$(FLOW)/$*/eco_shift.odb)
	$(call eco_session,$*,func,final,$(FLOW)/$*/eco_shift.odb,) || { cat $(call reports,$*)/eco_func_final.txt; exit 1; }
	$(call eco_session,$*,shift,final,$(FLOW)/$*/eco_shift.odb,) || { cat $(call reports,$*)/eco_shift_final.txt; exit 1; }
	cat $(call reports,$*)/eco_*_repair.txt $(call reports,$*)/eco_*_final.txt
	cp $(FLOW)/$*/eco_shift.odb $(call results,$*)/5_route.odb
	cp $(FLOW)/$*/eco_shift.odb $@

# final report with extraction, and the GDS

$(FLOW)/%/final.gds: $(FLOW)/%/eco.odb
	$(call orfs,$*) do-finish
	$(call orfs,$*) do-gds
	cp $(call results,$*)/6_final.odb $(FLOW)/$*/final.odb
	cp $(call results,$*)/6_final.def $(FLOW)/$*/final.def
	cp $(call results,$*)/6_final.gds $@

$(FLOW)/%/final.def: $(FLOW)/%/final.gds ;

# abstract and timing views of a level from its routed database, one session a corner; the partition's serve
# the top, and both serve chip integration

views: $(foreach level,$(LEVELS),$(FLOW)/$(level)/$(level).lef)

# level, work folder, and the functions that give the flow's make and the results folder for that work folder
define views_rule
$(2)/$(1).lef: $(2)/final.gds flow/common/views.tcl
	for corner in slow fast typical; do \
	  $$(call $(3),$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$$$corner CORNERS=$$$$corner > $(2)/views_$$$$corner.log 2>&1; \
	  cp $$(call $(4),$(1))/$(1)_$$$$corner.lib $(2)/; \
	done
	cp $$(call $(4),$(1))/$(1).lef $$@
endef
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level),$(FLOW)/$(level),orfs,results)))

# pictures of the final layouts, drawn by OpenROAD from the DEF

pictures: $(foreach level,$(LEVELS),$(FLOW)/pictures/$(level).png)

$(FLOW)/pictures/%.png: $(FLOW)/%/final.def flow/common/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE=$(shell command -v openroad) > $(FLOW)/$*/picture.log 2>&1

# hand-off views for chip integration: GDS, abstract, timing views, netlist and extracted parasitics of both
# levels, and the constraints of both modes, with a manifest, each view read back by the tool that uses it
HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff-check

# a level's views, taken only from the run that wrote its final database: level, work folder, results folder and
# hand-off folder
define handoff_views
cmp -s $(3)/6_final.odb $(2)/final.odb || { echo "$(3) holds another run than $(2)/final.odb"; exit 1; }
cp $(2)/final.gds $(4)/$(1).gds
cp $(2)/$(1).lef $(2)/$(1)_{slow,fast,typical}.lib $(4)/
cp $(3)/6_final.v $(4)/$(1).v
cp $(3)/6_final.spef $(4)/$(1).spef
endef

# the constraints, written standalone in a session of the final layout, where the port budgets find their
# reference pins: level, mode, hand-off folder, work folder, the function that gives the flow's make there, and the
# suffix of the constraints' file name
define handoff_sdc_rule
$(3)/$(1).$(2).sdc: $(4)/final.gds $(CONSTRAINTS)/$(1)$(6).$(2).sdc scripts/handoff_sdc.tcl
	mkdir -p $(3)
	rm -f $(4)/handoff_$(2).txt
	$$(call $(5),$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$(2) \
	  HANDOFF_SDC_SOURCE=$(abspath $(CONSTRAINTS)/$(1)$(6).$(2).sdc) HANDOFF_SDC_OUTPUT=$(abspath $$@) \
	  HANDOFF_SDC_REPORT=$(abspath $(4)/handoff_$(2).txt) > $(4)/handoff_$(2).log 2>&1 \
	  || { cat $(4)/handoff_$(2).txt 2>/dev/null || tail -n 20 $(4)/handoff_$(2).log; exit 1; }
	cat $(4)/handoff_$(2).txt
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(level),$(mode),$(HANDOFF),$(FLOW)/$(level),orfs))))

# folder, level, mode, and the stem of the log and the report
handoff_check = HANDOFF=$(abspath $(1)) LEVEL=$(2) MODE=$(3) FLOW_HOME=$(FLOW_HOME) HANDOFF_REPORT=$(4).txt \
	$(PLACE_ROUTE_EXE) -exit -no_init -threads $(TIMING_THREADS) scripts/handoff_check.tcl > $(4).log 2>&1
handoff_layout = klayout -b -r scripts/handoff_gds.py -rd block=$(1)/breezeway_acs.gds -rd partition=$(1)/acs_channel.gds

# the hand-off and its read-back: target names, hand-off and check folders, the top's work and results folders, the
# manifest's options, and the partition's work and results folders if not the release's. The read-back must first fail on three broken views: an SDC on a missing port, the
# partition's abstract without a pin, and the block's GDS with the partition's cell left empty. A case folder
# links to the hand-off but for its broken view.
define handoff_rules
.PHONY: $(1) $(2)
$(1): $(or $(8),$(FLOW)/acs_channel)/acs_channel.lef $(3)/acs_channel.func.sdc $(3)/acs_channel.shift.sdc \
		$(5)/breezeway_acs.lef $(3)/breezeway_acs.func.sdc $(3)/breezeway_acs.shift.sdc
	$$(call handoff_views,acs_channel,$(or $(8),$(FLOW)/acs_channel),$(or $(9),$(call results,acs_channel)),$(3))
	$$(call handoff_views,breezeway_acs,$(5),$(6),$(3))
	python3 scripts/handoff_manifest.py $(strip $(3) $(7))
	$$(MAKE) --no-print-directory $(2)

$(2):
	rm -rf $(4)
	mkdir -p $(4)/missing_port $(4)/pin_removed $(4)/hollow
	ln -s $(abspath $(3))/* $(4)/missing_port/
	ln -s $(abspath $(3))/* $(4)/pin_removed/
	ln -s $(abspath $(3))/acs_channel.gds $(4)/hollow/
	cp --remove-destination tests/cases/handoff_missing_port/acs_channel.func.sdc $(4)/missing_port/
	! $$(call handoff_check,$(4)/missing_port,acs_channel,func,$(4)/missing_port)
	grep '^FAIL acs_channel.func.sdc: .*get_ports finds no cfg_enabled' $(4)/missing_port.txt
	rm $(4)/pin_removed/acs_channel.lef
	awk '/^  PIN cfg_enable$$$$/,/^  END cfg_enable$$$$/ { next } { print }' $(3)/acs_channel.lef \
	  > $(4)/pin_removed/acs_channel.lef
	! $$(call handoff_check,$(4)/pin_removed,breezeway_acs,func,$(4)/pin_removed)
	grep '^FAIL acs_channel.lef has no pin cfg_enable' $(4)/pin_removed.txt
	$$(call handoff_layout,$(3)) -rd hollow=$(4)/hollow/breezeway_acs.gds
	! $$(call handoff_layout,$(4)/hollow) > $(4)/hollow.log 2>&1
	grep '^FAIL cell acs_channel in .* differs' $(4)/hollow.log
	$$(call handoff_layout,$(3))
	status=0; for level in $(LEVELS); do for mode in func shift; do \
	  run=$(4)/$$$$level.$$$$mode; \
	  $$(call handoff_check,$(3),$$$$level,$$$$mode,$$$$run) || status=1; \
	  cat $$$$run.txt 2>/dev/null || grep -h '^FAIL' $$$$run.log || tail -n 5 $$$$run.log; \
	done; done; exit $$$$status
endef
$(eval $(call handoff_rules,handoff,handoff-check,$(HANDOFF),$(HANDOFF_CHECK),$(FLOW)/breezeway_acs,$(call results,breezeway_acs)))

# the feed points of the top's grid at the bump plan, for its sign-off configuration, and a check that the
# committed points are those of the layout
.PHONY: bumps bumps-current
bumps: $(FLOW)/breezeway_acs/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< signoff/breezeway_acs.bumps.toml

bumps-current: $(FLOW)/breezeway_acs/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< $(FLOW)/breezeway_acs/bumps.toml
	cmp $(FLOW)/breezeway_acs/bumps.toml signoff/breezeway_acs.bumps.toml

# the README's picture, the product's top as released in 1.3 with its spare groups marked, scaled down
.PHONY: readme-picture
readme-picture: $(FLOW)/pictures/breezeway_acs_eco3.png
	mkdir -p doc/images
	convert $< -resize 1000x -strip -colors 128 doc/images/breezeway_acs.png

ABSTRACT_breezeway_acs := $(FLOW)/acs_channel/acs_channel.lef
$(FLOW)/breezeway_acs/floorplan.inputs: $(ABSTRACT_breezeway_acs)
$(FLOW)/breezeway_acs/final.gds: $(FLOW)/acs_channel/final.gds

# floorplan and scan targets of the placed level

define check_rule
check-$(1): $(FLOW)/$(1)/placed.odb
	rm -f $(call reports,$(1))/check.txt
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/check.tcl RUN_LOG_NAME_STEM=check > $(FLOW)/$(1)/check.log 2>&1 \
	  || { cat $(call reports,$(1))/check.txt 2>/dev/null || tail -n 20 $(FLOW)/$(1)/check.log; exit 1; }
	cat $(call reports,$(1))/check.txt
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
	python3 -m unittest discover -s tests/model
	signoff run signoff/breezeway_acs.toml --only lock,design,bench,coverage --out build/signoff/ci_top -j $(FLOW_THREADS)
	signoff run signoff/acs_channel.toml --only lock,design --out build/signoff/ci_channel -j $(FLOW_THREADS)
	$(MAKE) reset-x
	$(MAKE) synth-acs_channel synth-breezeway_acs
	$(MAKE) latency vt-mix-synth
	$(MAKE) place-acs_channel
	$(MAKE) equivalence
	$(MAKE) early-acs_channel early-breezeway_acs
	$(MAKE) check-acs_channel
	$(MAKE) scan-shift-acs_channel
	$(MAKE) ci-eco1
	$(MAKE) ci-eco2
	$(MAKE) ci-eco3
	$(MAKE) ci-eco5

# release 1.3's configurations include the locked limits; their designs and benches are release 1.1's, which ci-eco1
# runs
.PHONY: ci-eco2
ci-eco2:
	signoff run signoff/acs_channel_eco2.toml --only lock --out build/signoff/ci_eco2_channel -j $(FLOW_THREADS)
	signoff run signoff/breezeway_acs_eco2.toml --only lock --out build/signoff/ci_eco2_top -j $(FLOW_THREADS)

# release 1.3.1's lock, design, bench and mutants, on its patched RTL and bench copies
.PHONY: ci-eco3
ci-eco3: eco3-rtl eco3-bench
	signoff run signoff/breezeway_acs_eco3.toml --only lock,design,bench,mutants --out build/signoff/ci_eco3 -j $(FLOW_THREADS)

# the 1,250 MHz grade's lock, designs and bench, on release 1.1's patched RTL
.PHONY: ci-1250
ci-1250: eco1-rtl grade-bench
	signoff run signoff/breezeway_acs_1250.toml --only lock,design,bench --out build/signoff/ci_1250_top -j $(FLOW_THREADS)
	signoff run signoff/acs_channel_1250.toml --only lock,design --out build/signoff/ci_1250_channel -j $(FLOW_THREADS)

# The grade's bench is a copy of tb/ patched so that a run's checks follow the case's own name, the last
# component of +test=, and the grade's copies grade_1250/regmap and grade_1250/skew_range run the checks of the
# runs they copy. Both grade designs name the copy; a patch that fails to apply leaves no copy behind.
.PHONY: grade-bench
GRADE_BENCH := build/grade_bench
GRADE_BENCH_PATCH := eco/grade_bench_case_name.patch
GRADE_BENCH_COPY := $(addprefix $(GRADE_BENCH)/,$(sort $(shell find tb -type f)))

grade-bench: $(GRADE_BENCH_COPY)

$(GRADE_BENCH)/tb.inputs: FORCE
	$(call stamp,$(shell find tb -type f | sort) $(GRADE_BENCH_PATCH))

$(GRADE_BENCH_COPY) &: $(GRADE_BENCH)/tb.inputs
	rm -rf $(GRADE_BENCH)/tb
	cp -R tb $(GRADE_BENCH)/tb
	patch -p1 -d $(GRADE_BENCH) --batch --fuzz=0 --no-backup-if-mismatch < $(GRADE_BENCH_PATCH) \
	  || { rm -rf $(GRADE_BENCH)/tb; exit 1; }

# release 1.1 on the patched RTL: its own bench, synthesis and equivalence, reset and latency. Its mutants run in
# make signoff alone, within the whole sign-off of breezeway_acs_eco1, because release 1.3.1's draw in ci-eco3 holds
# the same 51 mutants on the same lines and CI keeps to about 20 minutes with release 1.4's draw.
.PHONY: ci-eco1
ci-eco1: eco1-rtl
	signoff run signoff/breezeway_acs_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1 -j $(FLOW_THREADS)
	$(MAKE) eco1-synth eco1-equivalence latency-eco1 reset-x-eco1

# both levels to the GDS and the release 1.1 ECO on the top, then one whole sign-off at a time, the partition
# first. The project's own target scripts run whatever the verdicts, and any failure fails the target.
OWN_CHECKS := latency vt-mix reset-x scan-shift clock-figures gray-spread flat-timing channel-widths exception-proofs \
	current-density

SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(FLOW_THREADS)

# The releases' chain (partition, top, ECO, the spare stages of both levels, the metal change on the spare top, the
# gated partition and its top, then the elastic-buffer repair on that partition and its top) and the grade's
# (partition, top, then the same repair on its partition and its top) build side by side, each at FLOW_THREADS, in two
# makes of their own: the flow's make runs its steps in order only without a job server. The release netlists that the
# grade places are made first, and the grade's make takes them as they stand.
.PHONY: signoff-layouts signoff-layouts-release signoff-layouts-grade
signoff-layouts-release: layout handoff check bumps-current eco1-synth eco1-equivalence eco1-layout eco1-changes handoff-eco1 \
	handoff-cells-eco1 eco2-layout eco2-changes eco2-equivalence handoff-eco2 eco3-synth eco3-differences \
	eco3-bench eco3-equivalence eco3-layout eco3-changes handoff-eco3 eco4-synth eco4-differences eco4-equivalence \
	eco4-layout eco4-changes eco4-top handoff-eco4 eco5-synth eco5-differences eco5-equivalence eco5-layout eco5-changes \
	eco5-top handoff-eco5
signoff-layouts-grade: grade-bench grade-layout equivalence-1250 handoff-1250 1250-eco5-synth 1250-eco5-differences \
	1250-eco5-equivalence 1250-eco5-layout 1250-eco5-changes 1250-eco5-top handoff-1250-eco5

signoff-layouts:
	$(MAKE) --no-print-directory synth-acs_channel eco1-synth
	mkdir -p build
	$(MAKE) --no-print-directory signoff-layouts-release > build/layouts_release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory signoff-layouts-grade -o $(FLOW)/acs_channel/synth.v -o $(ECO1)/synth.v \
	  > build/layouts_grade.log 2>&1 & grade=$$!; \
	status=0; \
	wait $$release || { status=1; tail -n 40 build/layouts_release.log; }; \
	wait $$grade || { status=1; tail -n 40 build/layouts_grade.log; }; \
	grep -h -E '^(FAIL|SIGNOFF|latency|cells added)|views read back|MANIFEST|nets differ' build/layouts_release.log \
	  build/layouts_grade.log || true; \
	exit $$status

# The products' current levels, releases 1.4.1 and 1.2.1, are signed off one at a time, while the own checks that
# read only their layouts run beside them; the current figures, which read the sign-offs' IR analysis, run after them.
# The earlier releases' layouts are rebuilt on the way and their starts checked by digest; signoff-earlier signs them
# off again as their own release runs did.
signoff: signoff-layouts
	status=0; \
	$(MAKE) -k $(filter-out $(OWN_CHECKS_IR_CURRENT),$(OWN_CHECKS_CURRENT)) > build/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/acs_channel_eco5.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs_eco5.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/acs_channel_1250_eco5.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs_1250_eco5.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/own_checks.log; \
	$(MAKE) -k $(OWN_CHECKS_IR_CURRENT) || status=1; \
	exit $$status

# The earlier releases' ten sign-offs, one at a time, with their own checks that read only the layouts beside them and
# the current figures after them.
OWN_CHECKS_IR := current-density current-density-eco1 current-density-1250 current-density-eco2 current-density-eco3 \
	current-density-eco4

signoff-earlier: signoff-layouts
	status=0; \
	$(MAKE) -k $(filter-out $(OWN_CHECKS_IR),$(OWN_CHECKS) $(OWN_CHECKS_ECO1) $(OWN_CHECKS_1250) $(OWN_CHECKS_ECO2) $(OWN_CHECKS_ECO3) \
	  $(OWN_CHECKS_ECO4) eco4-enable-mutant bank-clock-duty) \
	  > build/own_checks_earlier.log 2>&1 & checks=$$!; \
	signoff run signoff/acs_channel.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/acs_channel_1250.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs_1250.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/acs_channel_eco2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs_eco2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs_eco3.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/acs_channel_eco4.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/breezeway_acs_eco4.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/own_checks_earlier.log; \
	$(MAKE) -k $(OWN_CHECKS_IR) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW)

# project target checks, each also run on a case that must fail

.PHONY: latency vt-mix vt-mix-synth reset-x

latency: $(call layout,acs_channel)/synth.v $(call layout,breezeway_acs)/synth.v
	! python3 scripts/check_latency.py tests/cases/latency_extra_stage/acs_channel.v tests/cases/latency_extra_stage/breezeway_acs.v
	python3 scripts/check_latency.py $^

vt-mix: $(foreach level,$(LEVELS),$(call layout,$(level))/final.def)
	! python3 scripts/check_vt_mix.py tests/cases/vt_mix_slvt_heavy/acs_channel.v
	status=0; for layout in $^; do python3 scripts/check_vt_mix.py $$layout || status=1; done; exit $$status

# the same on the synthesized netlists, for CI, which stops before routing
vt-mix-synth: $(foreach level,$(LEVELS),$(FLOW)/$(level)/synth.v)
	! python3 scripts/check_vt_mix.py tests/cases/vt_mix_slvt_heavy/acs_channel.v
	status=0; for netlist in $^; do python3 scripts/check_vt_mix.py $$netlist || status=1; done; exit $$status

reset-x: $(RTL_breezeway_acs) $(sort $(wildcard rtl/models/*.sv)) tests/reset_x/reset_x_tb.sv

# scan shift simulation of the placed netlists, the top with its partitions' netlists inside

.PHONY: scan-shift scan-shift-acs_channel scan-shift-breezeway_acs

SCAN := build/scan
SCAN_LAYOUTS ?= $(FLOW)
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
ASAP7_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

SCAN_LEFS_acs_channel := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_LEF)/fakeram7_128x64.lef
SCAN_LEFS_breezeway_acs := $(SCAN_LEFS_acs_channel) $(ASAP7_LEF)/fakeregfile_128x64.lef \
	$(SCAN_LAYOUTS)/acs_channel/acs_channel.lef
scan_logs = $(SCAN_LAYOUTS)/$(1)/logs/asap7/$(1)/base

scan-shift: scan-shift-acs_channel scan-shift-breezeway_acs

$(SCAN)/%/placed.v: $(SCAN_LAYOUTS)/%/placed.def tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	LEF_FILES="$(SCAN_LEFS_$*)" DEF_FILE=$< NETLIST_FILE=$@ openroad -exit -no_init -threads 1 tests/scan/write_netlist.tcl \
		> $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }

# the chains of a level's DEF, held to the scan swap and stitch reports of its placement
define trace_chains
mkdir -p $(@D)
LEF_FILES="$(SCAN_LEFS_$(1))" DEF_FILE=$< CHAINS_FILE=$@ $(SCAN_PARTITION_CHAINS_$(1)) \
	SWAP_LOG=$(call scan_logs,$(1))/2_1_floorplan.log STITCH_LOG=$(call scan_logs,$(1))/3_3_place_gp.log \
	openroad -exit -no_init -threads 1 tests/scan/trace_chains.tcl > $(@D)/chains.log 2>&1 \
	|| { tail -n 20 $(@D)/chains.log; exit 1; }
grep -E '^(chain|stitcher|traced)' $(@D)/chains.log
endef

$(SCAN)/%/chains.args: $(SCAN_LAYOUTS)/%/placed.def tests/scan/trace_chains.tcl
	$(call trace_chains,$*)

SCAN_PARTITION_CHAINS_breezeway_acs := PARTITION_CHAINS=$(SCAN)/acs_channel/chains.args
$(SCAN)/breezeway_acs/placed.v $(SCAN)/breezeway_acs/chains.args: $(SCAN_LAYOUTS)/acs_channel/acs_channel.lef
$(SCAN)/breezeway_acs/chains.args: $(SCAN)/acs_channel/chains.args

# the kit has models of the R cells only, so the L and SL cells get renamed copies without the UDPs,
# which the R files already define
$(SCAN)/models/asap7_%.v: $(ASAP7_CELL_MODELS)
	mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R\b/module \1_ASAP7_75t_$*/' $^ > $@

SCAN_CELL_MODELS := $(ASAP7_CELL_MODELS) $(SCAN)/models/asap7_L.v $(SCAN)/models/asap7_SL.v

# a partition's placed netlist alone, by its folder under the scan folder
define scan_shift_partition_rule
scan-shift-$(1): $(SCAN_CELL_MODELS) rtl/models/fakeram7_128x64.sv $(SCAN)/$(1)/placed.v \
		tests/scan/scan_flush.sv tests/scan/scan_shift_tb.sv $(SCAN)/$(1)/chains.args
	printf '%s\n' $$(abspath $$(filter-out %.args,$$^)) > $(SCAN)/$(1)/files.f
	$$(call simulate_scan_shift,$(SCAN)/$(1),scan_shift_tb)
endef
$(eval $(call scan_shift_partition_rule,acs_channel))

scan-shift-breezeway_acs: $(SCAN_CELL_MODELS) rtl/models/fakeram7_128x64.sv rtl/models/fakeregfile_128x64.sv \
		$(SCAN)/acs_channel/placed.v $(SCAN)/breezeway_acs/placed.v tests/scan/scan_flush.sv \
		tests/scan/scan_shift_top_tb.sv $(SCAN)/breezeway_acs/chains.args
	printf '%s\n' $(abspath $(filter-out %.args,$^)) > $(SCAN)/breezeway_acs/files.f
	$(call simulate_scan_shift,$(SCAN)/breezeway_acs,scan_shift_top_tb)

# clock figures, Gray buses, flat timing and channel widths
# each run takes the latest stage that the flow has reached, and fails on an input that is not there yet

.PHONY: clock-figures gray-spread flat-timing channel-widths

TIMING := build/timing
TIMING_THREADS ?= 4
timing_settings = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW) TOP_LAYOUT=$(TOP_LAYOUT) PARTITION_LAYOUT=$(PARTITION_LAYOUT) \
	CONSTRAINT_SUFFIX=$(CONSTRAINT_SUFFIX)
timing_run = $(timing_settings) TIMING_DIR=$(TIMING) CONSTRAINTS=$(CONSTRAINTS) $(PLACE_ROUTE_EXE) -exit -no_init \
	-threads $(TIMING_THREADS)

# the flow's netlist and extraction of a final database, taken only from the run that wrote that database
define final_extraction_rule
$(TIMING)/$(1)/final.spef: $(call layout,$(1))/final.odb
	cmp -s $(call layout_results,$(1))/6_final.odb $$< \
	  || { echo "$(call layout_results,$(1)) holds another run than $$<"; exit 1; }
	mkdir -p $$(@D)
	cp $(call layout_results,$(1))/6_final.v $$(@D)/final.v
	cp $(call layout_results,$(1))/6_final.spef $$@
endef
$(foreach level,$(LEVELS),$(eval $(call final_extraction_rule,$(level))))

final_extraction = $(if $(wildcard $(call layout,$(1))/final.odb),$(TIMING)/$(1)/final.spef)
TIMING_INPUTS_acs_channel = $(call final_extraction,acs_channel)
TIMING_INPUTS_breezeway_acs = $(call final_extraction,breezeway_acs)
TIMING_INPUTS_flat = $(TIMING_INPUTS_acs_channel) $(TIMING_INPUTS_breezeway_acs)

# script, level, report and settings: the log is kept, the report shown and the exit status passed on
define timing_script
mkdir -p $(TIMING)/$(2)
rm -f $(TIMING)/$(2)/$(3).txt
LEVEL=$(2) $(4) $(timing_run) scripts/$(1).tcl > $(TIMING)/$(2)/$(3).log 2>&1 || \
	{ cat $(TIMING)/$(2)/$(3).txt 2>/dev/null || grep -h '^FAIL' $(TIMING)/$(2)/$(3).log || tail -n 5 $(TIMING)/$(2)/$(3).log; exit 1; }
cat $(TIMING)/$(2)/$(3).txt
endef

$(foreach run,$(LEVELS) flat,$(eval clock-figures-$(run): $(TIMING_INPUTS_$(run))))
$(foreach run,acs_channel flat,$(eval gray-spread-$(run): $(TIMING_INPUTS_$(run))))
flat-timing-func flat-timing-shift: $(TIMING_INPUTS_flat)

# a reference table of the memory clock pins' arrivals is set beside this run's, at the top alone
clock-figures-%:
	$(call timing_script,clock_figures,$*,clock_figures,$(if $(CLOCK_REFERENCE_$*),REFERENCE=$(CLOCK_REFERENCE_$*)))

gray-spread-%:
	$(call timing_script,gray_spread,$*,gray_spread)

flat-timing-%:
	$(call timing_script,flat_timing,flat,flat_timing_$*,MODE=$*)

clock-figures:
	status=0; for run in $(LEVELS) flat; do $(MAKE) --no-print-directory clock-figures-$$run || status=1; done; exit $$status

# each case renames flops in copies of the partition's netlist and extraction, and the run must end in its FAIL line
gray-spread-case-%: $(TIMING_INPUTS_flat)
	mkdir -p $(TIMING)/$*/acs_channel $(TIMING)/$*/breezeway_acs
	for file in final.v final.spef; do sed -f tests/cases/$*/rename.sed $(TIMING)/acs_channel/$$file > $(TIMING)/$*/acs_channel/$$file; \
		ln -sf $(abspath $(TIMING))/breezeway_acs/$$file $(TIMING)/$*/breezeway_acs/$$file; done
	! LEVEL=flat $(timing_settings) TIMING_DIR=$(TIMING)/$* CONSTRAINTS=$(CONSTRAINTS) $(PLACE_ROUTE_EXE) \
		-exit -no_init -threads $(TIMING_THREADS) scripts/gray_spread.tcl > $(TIMING)/$*/gray_spread.log 2>&1
	grep -xF -f tests/cases/$*/fail.txt $(TIMING)/$*/gray_spread.log

gray-spread: gray-spread-case-gray_bus_missing gray-spread-case-gray_bus_narrowed
	status=0; for run in acs_channel flat; do $(MAKE) --no-print-directory gray-spread-$$run || status=1; done; exit $$status

# each case runs the func mode on edited copies of the constraints, and the run must fail with a line of its log
# for each pattern in the case's fail.txt
flat-timing-case-%: $(TIMING_INPUTS_flat)
	rm -rf $(TIMING)/$*
	mkdir -p $(TIMING)/$*/constraints $(TIMING)/$*/acs_channel $(TIMING)/$*/breezeway_acs
	for file in $(CONSTRAINTS)/*.sdc; do sed -f tests/cases/$*/constraints.sed $$file > $(TIMING)/$*/constraints/$$(basename $$file); done
	! diff -r $(CONSTRAINTS) $(TIMING)/$*/constraints
	! cmp -s $(call layout_sdc,breezeway_acs,func) $(TIMING)/$*/constraints/$(notdir $(call layout_sdc,breezeway_acs,func))
	for level in $(LEVELS); do for file in final.v final.spef; do \
		ln -s $(abspath $(TIMING))/$$level/$$file $(TIMING)/$*/$$level/$$file; done; done
	! LEVEL=flat MODE=func $(timing_settings) TIMING_DIR=$(TIMING)/$* CONSTRAINTS=$(TIMING)/$*/constraints \
		$(PLACE_ROUTE_EXE) -exit -no_init -threads $(TIMING_THREADS) scripts/flat_timing.tcl > $(TIMING)/$*/flat_timing.log 2>&1
	cat $(TIMING)/$*/flat/flat_timing_func.txt
	while read -r pattern; do grep -E "$$pattern" $(TIMING)/$*/flat_timing.log > /dev/null \
		|| { echo "no line of $(TIMING)/$*/flat_timing.log matches $$pattern"; exit 1; }; done < tests/cases/$*/fail.txt

FLAT_TIMING_CASE ?= flat_timing_fast_core

flat-timing: flat-timing-case-$(FLAT_TIMING_CASE)
	status=0; for mode in func shift; do $(MAKE) --no-print-directory flat-timing-$$mode || status=1; done; exit $$status

channel-widths:
	python3 scripts/channel_widths.py $(or $(wildcard $(TOP_LAYOUT)/final.def),$(TOP_LAYOUT)/placed.def) \
		$(call layout,acs_channel)/acs_channel.lef

# current in the supply grids from the sign-off's IR analysis: straps, via arrays and bumps. Three broken inputs
# must fail first: current tables cut short, a bump plan that lost a bump, and a table in which the segments
# leaving the lower row's sources carry nothing.
.PHONY: current-density
CURRENT := build/current_density
IR_breezeway_acs := build/signoff/breezeway_acs/ir
IR_acs_channel := build/signoff/acs_channel/ir
current_density = python3 scripts/current_density.py --def $(TOP_LAYOUT)/final.def

current-density:
	rm -rf $(CURRENT)
	mkdir -p $(CURRENT)/truncated $(CURRENT)/lost_current
	ln -s $(abspath $(IR_breezeway_acs))/VDD.tcl $(abspath $(IR_breezeway_acs))/VDD.log \
	  $(abspath $(IR_breezeway_acs))/VSS.tcl $(abspath $(IR_breezeway_acs))/VSS.log $(CURRENT)/truncated/
	cp tests/cases/current_density_truncated/*.current.csv $(CURRENT)/truncated/
	! $(current_density) --ir $(CURRENT)/truncated --nets VDD > $(CURRENT)/truncated_vdd.log
	grep '^FAIL .*/VDD.current.csv: line 7 has no line end' $(CURRENT)/truncated_vdd.log
	! $(current_density) --ir $(CURRENT)/truncated --nets VSS > $(CURRENT)/truncated_vss.log
	grep '^FAIL VSS: 6 segments and vias in the table, the analysis logged' $(CURRENT)/truncated_vss.log
	sed -f tests/cases/current_density_bump_dropped/drop.sed signoff/breezeway_acs.bumps.toml > $(CURRENT)/bump_dropped.toml
	! $(current_density) --ir $(IR_breezeway_acs) --bumps $(CURRENT)/bump_dropped.toml --nets VDD > $(CURRENT)/bump_dropped.log
	grep '^FAIL VDD: the analysis fed a box at (4.400, 29.690) that holds 0 points' $(CURRENT)/bump_dropped.log
	ln -s $(abspath $(IR_breezeway_acs))/VDD.tcl $(abspath $(IR_breezeway_acs))/VDD.log $(CURRENT)/lost_current/
	sed -f tests/cases/current_density_lost_current/zero.sed $(IR_breezeway_acs)/VDD.current.csv > $(CURRENT)/lost_current/VDD.current.csv
	! $(current_density) --ir $(CURRENT)/lost_current --bumps signoff/breezeway_acs.bumps.toml --nets VDD > $(CURRENT)/lost_current.log
	grep '^FAIL VDD bumps carry .* mA, the rail draws' $(CURRENT)/lost_current.log
	status=0; \
	$(current_density) --ir $(IR_breezeway_acs) --bumps signoff/breezeway_acs.bumps.toml > $(CURRENT)/breezeway_acs.txt || status=1; \
	python3 scripts/current_density.py --ir $(IR_acs_channel) --def $(call layout,acs_channel)/final.def --straps M5 \
	  > $(CURRENT)/acs_channel.txt || status=1; \
	grep -hv ' bump (' $(CURRENT)/breezeway_acs.txt $(CURRENT)/acs_channel.txt; exit $$status

# the proof of each timing exception inside one clock, and the clocks of each crossing, on the final netlists.
# Each case must fail first with exactly the FAIL lines that it keeps.

.PHONY: exception-proofs

check_exceptions = python3 scripts/check_exceptions.py $(1) $(2) $(call layout_sdc,$(1),func) $(call layout_sdc,$(1),shift)
exception_case = ! python3 scripts/check_exceptions.py $(2) tests/cases/$(1)/$(2).v $(wildcard tests/cases/$(1)/$(2).*.sdc) \
	> $(TIMING)/exceptions/$(1).log
exception_case_lines = grep '^FAIL' $(TIMING)/exceptions/$(1).log | diff - tests/cases/$(1)/fail.txt

exception-proofs: $(TIMING_INPUTS_flat)
	mkdir -p $(TIMING)/exceptions $(TIMING)/acs_channel $(TIMING)/breezeway_acs
	$(call exception_case,exception_scan_leaks,breezeway_acs)
	$(call exception_case_lines,exception_scan_leaks)
	$(call exception_case,exception_unproved,acs_channel)
	$(call exception_case_lines,exception_unproved)
	$(call exception_case,exception_gated_memory,breezeway_acs)
	$(call exception_case_lines,exception_gated_memory)
	status=0; \
	$(call check_exceptions,acs_channel,$(TIMING)/acs_channel/final.v) > $(TIMING)/acs_channel/exception_proofs.txt || status=1; \
	$(call check_exceptions,breezeway_acs,$(TIMING)/breezeway_acs/final.v) --partition $(TIMING)/acs_channel/final.v \
		> $(TIMING)/breezeway_acs/exception_proofs.txt || status=1; \
	cat $(TIMING)/acs_channel/exception_proofs.txt $(TIMING)/breezeway_acs/exception_proofs.txt; \
	exit $$status

# release 1.1: the lag-memory clock gating, applied as a patch to a copy of rtl/ and synthesized with the top's
# settings in a flow folder of its own, so that the release's sources and databases stay as they are

.PHONY: eco1-rtl eco1-synth eco1-equivalence reset-x-eco1 latency-eco1

ECO1 := $(FLOW)/breezeway_acs_eco1
ECO1_PATCH := eco/lag_memory_clock_gating.patch
ECO1_SOURCES := $(sort $(shell find rtl -type f) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO1_PATCH)))
ECO1_COPY := $(addprefix $(ECO1)/,$(ECO1_SOURCES))
RTL_breezeway_acs_eco1 := $(addprefix $(ECO1)/,rtl/acs_pkg.sv \
	$(foreach folder,common channel top,$(filter rtl/$(folder)/%.sv,$(ECO1_SOURCES))))

# the flow's make with a level's settings on other sources: level, work folder and file list
orfs_sources = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(2)) \
	VERILOG_FILES="$(abspath $(3))" \
	SDC_FILE=$(abspath $(CONSTRAINTS)/$(1).func.sdc) \
	FUNC_SDC_FILE=$(abspath $(CONSTRAINTS)/$(1).func.sdc) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(PLACE_ROUTE_EXE)

eco1-rtl: $(ECO1_COPY)
eco1-synth: $(ECO1)/synth.v

$(ECO1)/rtl.inputs: FORCE
	$(call stamp,$(shell find rtl -type f | sort) $(ECO1_PATCH))

$(ECO1_COPY) &: $(ECO1)/rtl.inputs
	rm -rf $(ECO1)/rtl
	cp -R rtl $(ECO1)/rtl
	patch -p1 -d $(ECO1) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO1_PATCH)

$(ECO1)/synth.inputs: $(ECO1_COPY) FORCE
	$(call stamp,$(RTL_breezeway_acs_eco1) $(CONSTRAINTS)/breezeway_acs.func.sdc tools/synth.tcl flow/breezeway_acs/config.mk)

# the 32 gates by their instance names in the flat netlist, which the layout's ECO takes for its own cells.
# ICG* is a don't-use cell, so only the instantiated gates may be there, each kept at its strength.
ECO1_GATES := $(foreach channel,0 1 2 3,$(foreach bank,0 1 2 3,$(foreach port,read write, \
	slice[$(channel)].u_accumulator.bank[$(bank)].u_lag_memory.u_$(port)_gate.u_icg)))
memory_gates = grep -oE '^\s*ICG\w+\s+\S+' $(1) | awk '{ sub(/^\\/, "", $$2); print $$2, $$1 }' | sort \
	| diff <(printf '%s ICGx8DC_ASAP7_75t_L\n' $(ECO1_GATES) | sort) -
ECO1_NETLIST := $(ECO1)/results/asap7/breezeway_acs/base/1_2_yosys.v

$(ECO1)/synth.v: $(ECO1)/synth.inputs
	$(call synthesize_sources,breezeway_acs,$(ECO1),$(RTL_breezeway_acs_eco1))
	sed -f tests/cases/memory_gate_weak/weak.sed $(ECO1_NETLIST) > $(ECO1)/memory_gate_weak.v
	! $(call memory_gates,$(ECO1)/memory_gate_weak.v)
	$(call memory_gates,$(ECO1_NETLIST))
	cp $(ECO1_NETLIST) $@

# the synthesized netlist against the patched RTL, with the partitions as black boxes. A copy whose bank 0 of
# channel 0 has its read and write clocks swapped must be told apart first.
eco1-equivalence: $(ECO1)/synth.v
	rm -rf $(ECO1)/clocks_swapped
	mkdir -p $(ECO1)/clocks_swapped
	sed -f tests/cases/equivalence_clocks_swapped/swap.sed $< > $(ECO1)/clocks_swapped/synth.v
	! cmp -s $< $(ECO1)/clocks_swapped/synth.v
	$(call prove_different_sources,breezeway_acs,$(ECO1),$(RTL_breezeway_acs_eco1),$(ECO1)/clocks_swapped/synth.v,$(ECO1)/clocks_swapped/equivalence)
	$(call prove_equivalent_sources,breezeway_acs,$(ECO1),$(RTL_breezeway_acs_eco1),$<,$(ECO1)/equivalence)

# four-state reset simulation of the patched RTL. The kit models the R cells alone, so the gates' L cell comes
# from the renamed copies that the scan simulation uses.
RESET_X_ECO1 ?= build/reset_x_eco1

reset-x-eco1: $(RTL_breezeway_acs_eco1) $(sort $(filter $(ECO1)/rtl/models/%.sv,$(ECO1_COPY))) tests/reset_x/reset_x_tb.sv \
		| $(SCAN)/models/asap7_L.v
	$(call simulate_reset_x,$(RESET_X_ECO1),$(SCAN)/models/asap7_L.v)

# the partial-sum latency with the synthesized ECO top, after the case that must fail
latency-eco1: $(FLOW)/acs_channel/synth.v $(ECO1)/synth.v
	! python3 scripts/check_latency.py tests/cases/latency_extra_stage/acs_channel.v tests/cases/latency_extra_stage/breezeway_acs.v
	python3 scripts/check_latency.py $^

# release 1.1: the lag memories' clocks gated by their own enables, as an ECO on the released routed top. Each
# session reads the database that the one before it saved, in the ECO's own work folder.

ECO1_RESULTS := $(ECO1)/results/asap7/breezeway_acs/base
ECO1_REPORTS := $(ECO1)/reports/asap7/breezeway_acs/base
orfs_eco1 = $(call orfs,breezeway_acs) WORK_HOME=$(CURDIR)/$(ECO1)
eco1_session = $(orfs_eco1) run RUN_SCRIPT=$(CURDIR)/flow/breezeway_acs_eco1/$(1).tcl RUN_LOG_NAME_STEM=eco1_$(1) \
	ECO_SDC=$(abspath $(CONSTRAINTS)/breezeway_acs.func.sdc) ECO_INPUT=$(abspath $(2)) ECO_OUTPUT=$(abspath $(3))

.PHONY: eco1-layout
eco1-layout: $(ECO1)/final.gds

$(ECO1)/layout.inputs: $(FLOW)/breezeway_acs/final.odb FORCE
	$(call stamp,$(FLOW)/breezeway_acs/final.odb $(CONSTRAINTS)/breezeway_acs.func.sdc \
	  $(CONSTRAINTS)/breezeway_acs.shift.sdc $(call LAYOUT_SCRIPTS,breezeway_acs) $(sort $(wildcard flow/breezeway_acs_eco1/*.tcl)))

# the gates in each clock buffer's place, routed
$(ECO1)/gates.odb: $(ECO1)/layout.inputs
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(call eco1_session,gates,$(FLOW)/breezeway_acs/final.odb,$@) > $(ECO1)/gates.log 2>&1 \
	  || { tail -n 30 $(ECO1)/gates.log; exit 1; }
	cat $(ECO1_REPORTS)/gates.txt

# setup and hold repair where a mode misses, func first, as for the release, then antennas and fill
eco1_repair = $(call eco_session,breezeway_acs,$(1),$(2),$(3),$(4)) WORK_HOME=$(CURDIR)/$(ECO1) RUN_LOG_NAME_STEM=eco1_$(1)_$(2)

$(ECO1)/repaired.odb: $(ECO1)/gates.odb
	rm -f $(ECO1_REPORTS)/eco_*_repair.txt
	$(call eco1_repair,func,repair,$<,$(ECO1)/func.odb) > $(ECO1)/func_repair.log 2>&1 || { tail -n 30 $(ECO1)/func_repair.log; exit 1; }
	$(call eco1_repair,shift,repair,$(ECO1)/func.odb,$@) > $(ECO1)/shift_repair.log 2>&1 || { tail -n 30 $(ECO1)/shift_repair.log; exit 1; }
	cat $(ECO1_REPORTS)/eco_func_repair.txt $(ECO1_REPORTS)/eco_shift_repair.txt

$(ECO1)/routed.odb: $(ECO1)/repaired.odb
	$(call eco1_session,antenna,$<,$@) > $(ECO1)/antenna.log 2>&1 || { cat $(ECO1_REPORTS)/eco1_antenna.txt || tail -n 30 $(ECO1)/antenna.log; exit 1; }
	cat $(ECO1_REPORTS)/eco1_antenna.txt

# both modes timed on the result without repair, then the final report and the GDS with the partitions merged
$(ECO1)/final.gds: $(ECO1)/routed.odb $(FLOW)/acs_channel/final.gds
	rm -f $(ECO1_REPORTS)/eco_*_final.txt
	$(call eco1_repair,func,final,$<,) > $(ECO1)/func_final.log 2>&1 || { cat $(ECO1_REPORTS)/eco_func_final.txt; exit 1; }
	$(call eco1_repair,shift,final,$<,) > $(ECO1)/shift_final.log 2>&1 || { cat $(ECO1_REPORTS)/eco_shift_final.txt; exit 1; }
	cat $(ECO1_REPORTS)/eco_func_final.txt $(ECO1_REPORTS)/eco_shift_final.txt
	cp $< $(ECO1_RESULTS)/5_route.odb
	cp $(call results,breezeway_acs)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(orfs_eco1) do-finish > $(ECO1)/finish.log 2>&1 || { tail -n 30 $(ECO1)/finish.log; exit 1; }
	$(orfs_eco1) do-gds > $(ECO1)/gds.log 2>&1 || { tail -n 30 $(ECO1)/gds.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1)/final.odb
	cp $(ECO1_RESULTS)/6_final.def $(ECO1)/final.def
	cp $(ECO1_RESULTS)/6_final.gds $@

$(ECO1)/final.def $(ECO1)/final.odb: $(ECO1)/final.gds ;

# the cells and wires that the ECO changed against the released top, after a DEF cut off in its components
# that must fail
.PHONY: eco1-changes
eco1-changes: $(ECO1)/final.def $(FLOW)/breezeway_acs/final.def
	head -n 4000 $< > $(ECO1)/changes_cut.def
	! python3 scripts/eco_changes.py $(FLOW)/breezeway_acs/final.def $(ECO1)/changes_cut.def > $(ECO1)/changes_cut.txt 2>&1
	grep '^FAIL .*changes_cut.def: no COMPONENTS or NETS section' $(ECO1)/changes_cut.txt
	python3 scripts/eco_changes.py $(FLOW)/breezeway_acs/final.def $< > $(ECO1)/changes.txt
	grep -v '^rerouted\|^new net' $(ECO1)/changes.txt

# the own checks on the ECO's layout, with its top in place of the release's and the release's partition as it is.
# Each runs the release's target on the ECO's files, writing under a folder of its own.
ECO1 ?= $(FLOW)/breezeway_acs_eco1
ECO1_SIGNOFF ?= build/signoff/breezeway_acs_eco1
ECO1_CHECKS ?= build/eco1_checks
eco1_settings = TOP_LAYOUT=$(ECO1) TIMING=$(ECO1_CHECKS)/timing CURRENT=$(ECO1_CHECKS)/current_density \
	IR_breezeway_acs=$(ECO1_SIGNOFF)/ir

OWN_CHECKS_ECO1 := vt-mix-eco1 scan-shift-eco1 clock-figures-eco1 gray-spread-eco1 flat-timing-eco1 channel-widths-eco1 \
	exception-proofs-eco1 current-density-eco1 check-breezeway_acs-eco1 latency-eco1 reset-x-eco1
.PHONY: $(OWN_CHECKS_ECO1)


$(foreach check,vt-mix gray-spread flat-timing channel-widths exception-proofs current-density, \
	$(eval $(check)-eco1: ; $$(MAKE) --no-print-directory $(check) $$(eco1_settings)))

# the release's top runs first, for each memory clock pin's arrival before the ECO
clock-figures-eco1:
	$(MAKE) --no-print-directory clock-figures-breezeway_acs
	$(MAKE) --no-print-directory clock-figures $(eco1_settings) \
	  CLOCK_REFERENCE_breezeway_acs=$(TIMING)/breezeway_acs/memory_clock_pins.txt

# every check of the floorplan check holds on a routed database too: outline, partitions and channels, keep-outs,
# slices and pin sides, ports, layers and chains. It reads the flow's placed database by name, so it runs in a folder
# of its own where that name stands for the ECO's final database.
ECO1_FLOORPLAN = $(ECO1_CHECKS)/floorplan

# target, the flow's settings, the level of the check script, the database, the folder, and reports that the check
# reads beside the database
define floorplan_check_rule
$(1): $(4)
	rm -rf $(5)
	mkdir -p $(5)
	ln -s $$(abspath $$<) $(5)/3_place.odb$(foreach report,$(6), && ln -s $(abspath $(report)) $(5)/)
	$$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/$(3)/check.tcl RUN_LOG_NAME_STEM=check \
	  RESULTS_DIR=$(abspath $(5)) REPORTS_DIR=$(abspath $(5)) \
	  LOG_DIR=$(abspath $(5)) OBJECTS_DIR=$(abspath $(5)) > $(5)/check.log 2>&1 \
	  || { cat $(5)/check.txt 2>/dev/null || tail -n 20 $(5)/check.log; exit 1; }
	cat $(5)/check.txt
endef
$(eval $(call floorplan_check_rule,check-breezeway_acs-eco1,breezeway_acs,breezeway_acs,$(ECO1)/final.odb,$(ECO1_FLOORPLAN)))

# scan shift through every chain of the ECO's final netlist, with the release's partition netlists inside. The ECO
# keeps the chains, so they are traced on its DEF against the release's swap and stitch reports. A watcher bound to
# each lag memory fails the run unless rclk and wclk follow every shift edge, which the memory's clock gates pass while
# scan_en is 1. The watcher must first fail on a copy of the netlist with one rclk cut.
SCAN_ECO1 = $(ECO1_CHECKS)/scan
scan_files_watched = $(SCAN_CELL_MODELS) rtl/models/fakeram7_128x64.sv rtl/models/fakeregfile_128x64.sv \
	$(SCAN)/$(1)/placed.v tests/scan/scan_flush.sv tests/scan/scan_shift_top_tb.sv tests/scan/lag_memory_clocks.sv
SCAN_FILES_ECO1 = $(call scan_files_watched,acs_channel)

# target, folder, the top's final DEF and netlist, the name of the scan settings that trace its chains, and the
# partition's folder under the scan folder
define watched_scan_shift_rule
$(2)/chains.args: $(3) tests/scan/trace_chains.tcl $(SCAN)/$(6)/chains.args $(lastword $(SCAN_LEFS_$(5)))
	$$(call trace_chains,$(5))

$(1): $(call scan_files_watched,$(6)) $(4) $(2)/chains.args tests/cases/scan_rclk_cut/cut.sed
	rm -rf $(2)/rclk_cut
	mkdir -p $(2)/rclk_cut
	sed -f tests/cases/scan_rclk_cut/cut.sed $(4) > $(2)/rclk_cut/final.v
	! cmp -s $(4) $(2)/rclk_cut/final.v
	printf '%s\n' $(abspath $(call scan_files_watched,$(6)) $(2)/rclk_cut/final.v) > $(2)/rclk_cut/files.f
	cp $(2)/chains.args $(2)/rclk_cut/
	! $$(call scan_shift_run,$(2)/rclk_cut,scan_shift_top_tb)
	grep -F -f tests/cases/scan_rclk_cut/fail.txt $(2)/rclk_cut/sim.log
	printf '%s\n' $(abspath $(call scan_files_watched,$(6)) $(4)) > $(2)/files.f
	$$(call simulate_scan_shift,$(2),scan_shift_top_tb)
	grep '^lag memory clocks:' $(2)/sim.log
	test $$$$(grep -c '^lag memory clocks:' $(2)/sim.log) -eq 16
endef
$(eval $(call watched_scan_shift_rule,scan-shift-eco1,$(SCAN_ECO1),$(ECO1)/final.def,$(ECO1_RESULTS)/6_final.v,breezeway_acs,acs_channel))

# release 1.1 hand-off: the partition's views as the release hand-off has them, and the ECO top's views from
# sessions in the ECO's work folder, read back as for the release

HANDOFF_ECO1 := build/handoff_eco1
HANDOFF_CHECK_ECO1 := build/handoff-check_eco1
results_eco1 = $(ECO1_RESULTS)

$(eval $(call views_rule,breezeway_acs,$(ECO1),orfs_eco1,results_eco1))
$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,breezeway_acs,$(mode),$(HANDOFF_ECO1),$(ECO1),orfs_eco1)))

$(HANDOFF_ECO1)/acs_channel.func.sdc $(HANDOFF_ECO1)/acs_channel.shift.sdc: $(HANDOFF_ECO1)/%: $(HANDOFF)/%
	mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_rules,handoff-eco1,handoff-check-eco1,$(HANDOFF_ECO1),$(HANDOFF_CHECK_ECO1),$(ECO1),$(ECO1_RESULTS),--release 1.1))

# the 1,250 MHz grade: release 1.1's mapped netlists placed and routed again at core_clk 800 ps, at both levels, in
# work folders of their own with the release's outlines, pins and scripts. The stage rules are the release's; each
# stage's inputs also hold the release level's scripts, which the grade's settings include.
GRADE_LEVELS := acs_channel_1250 breezeway_acs_1250
RTL_acs_channel_1250 = $(RTL_acs_channel)
RTL_breezeway_acs_1250 = $(RTL_breezeway_acs_eco1)
CLOCK_PORTS_acs_channel_1250 := $(CLOCK_PORTS_acs_channel)
CLOCK_PORTS_breezeway_acs_1250 := $(CLOCK_PORTS_breezeway_acs)
GRADE_NETLIST_acs_channel_1250 := $(FLOW)/acs_channel/synth.v
GRADE_NETLIST_breezeway_acs_1250 := $(ECO1)/synth.v
GRADE_STAGES_acs_channel_1250 := $(call results,acs_channel)/1_2_stages
GRADE_STAGES_breezeway_acs_1250 := $(ECO1_RESULTS)/1_2_stages
GRADE_SCRIPTS_acs_channel_1250 = $(call LAYOUT_SCRIPTS,acs_channel)
GRADE_SCRIPTS_breezeway_acs_1250 = $(call LAYOUT_SCRIPTS,breezeway_acs)
grade_scripts = $(call LAYOUT_SCRIPTS,$(1)) $(GRADE_SCRIPTS_$(1)) $(GRADE_VIEWS_$(1))

# a level's final database comes with its GDS; with the levels built side by side, the stamp of release 1.1's
# ECO must wait for it
$(FLOW)/%/final.odb: $(FLOW)/%/final.gds ;

ABSTRACT_breezeway_acs_1250 := $(FLOW)/acs_channel_1250/acs_channel.lef
# the top's placement, tree and repair time the partition by its views, so every stage of the top holds them
GRADE_VIEWS_breezeway_acs_1250 := $(ABSTRACT_breezeway_acs_1250) \
	$(foreach corner,slow fast typical,$(FLOW)/acs_channel_1250/acs_channel_$(corner).lib)
$(FLOW)/breezeway_acs_1250/floorplan.inputs: $(ABSTRACT_breezeway_acs_1250)
$(FLOW)/breezeway_acs_1250/final.gds: $(FLOW)/acs_channel_1250/final.gds

.PHONY: grade-layout $(foreach level,$(GRADE_LEVELS),synth-$(level) place-$(level) cts-$(level) global-route-$(level) \
	route-$(level) gds-$(level))
grade-layout: $(foreach level,$(GRADE_LEVELS),$(FLOW)/$(level)/final.gds)

# the release's netlist stands for synthesis, so that the grade's cell area is the release's
define grade_rules
synth-$(1): $(FLOW)/$(1)/synth.v
place-$(1): $(FLOW)/$(1)/placed.def
cts-$(1): $(FLOW)/$(1)/cts.odb
global-route-$(1): $(FLOW)/$(1)/global_routed.odb
route-$(1): $(FLOW)/$(1)/routed.odb
gds-$(1): $(FLOW)/$(1)/final.gds

$(FLOW)/$(1)/synth.inputs: $(GRADE_NETLIST_$(1)) FORCE
	$$(call stamp,$(GRADE_NETLIST_$(1)) $(CONSTRAINTS)/$(1).func.sdc)

$(FLOW)/$(1)/synth.v: $(FLOW)/$(1)/synth.inputs
	mkdir -p $(call results,$(1))
	cp $(GRADE_NETLIST_$(1)) $(call results,$(1))/1_2_yosys.v
	cp $(CONSTRAINTS)/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	rm -rf $(call results,$(1))/1_2_stages
	cp -R $(GRADE_STAGES_$(1)) $(call results,$(1))/1_2_stages
	cp $(GRADE_NETLIST_$(1)) $$@

$(FLOW)/$(1)/floorplan.inputs: $(FLOW)/$(1)/synth.v FORCE
	$$(call stamp,$(FLOW)/$(1)/synth.v $(CONSTRAINTS)/$(1).func.sdc $$(call grade_scripts,$(1)) $(ABSTRACT_$(1)))

$(FLOW)/$(1)/place.inputs: $(FLOW)/$(1)/floorplan.odb FORCE
	$$(call stamp,$(FLOW)/$(1)/floorplan.odb $$(call grade_scripts,$(1)))

$(FLOW)/$(1)/cts.inputs: $(FLOW)/$(1)/placed.odb FORCE
	$$(call stamp,$(FLOW)/$(1)/placed.odb $$(call grade_scripts,$(1)))

$(FLOW)/$(1)/route.inputs: $(FLOW)/$(1)/cts.odb FORCE
	$$(call stamp,$(FLOW)/$(1)/cts.odb $$(call grade_scripts,$(1)))

$(FLOW)/$(1)/eco.inputs: $(FLOW)/$(1)/routed.odb FORCE
	$$(call stamp,$(FLOW)/$(1)/routed.odb $(CONSTRAINTS)/$(1).func.sdc $(CONSTRAINTS)/$(1).shift.sdc $$(call grade_scripts,$(1)))
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_rules,$(level))))

# the grade partition's abstract and timing views, one session a corner, for the grade's top
orfs_1250 = $(call orfs,$(1)_1250)
results_1250 = $(call results,$(1)_1250)
$(eval $(call views_rule,acs_channel,$(FLOW)/acs_channel_1250,orfs_1250,results_1250))

# each grade netlist against its RTL: the placed netlists with their scan chains, the top with its partitions as
# black boxes, from the synthesis stages of the release netlist that each places
.PHONY: equivalence-1250
equivalence-1250: $(FLOW)/acs_channel_1250/placed.odb $(FLOW)/breezeway_acs_1250/placed.odb
	$(call orfs,acs_channel_1250) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist
	$(call prove_equivalent,acs_channel_1250,$(call results,acs_channel_1250)/3_place.v,$(FLOW)/acs_channel_1250/equivalence)
	$(call orfs,breezeway_acs_1250) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist
	$(call prove_equivalent,breezeway_acs_1250,$(call results,breezeway_acs_1250)/3_place.v,$(FLOW)/breezeway_acs_1250/equivalence)

# the own checks on the grade's layouts, as on the release's: each runs the release's target with the grade's
# layouts, constraints and sign-off folders, and writes under a folder of its own
GRADE_CHECKS ?= build/grade_checks
GRADE_IR_acs_channel ?= build/signoff/acs_channel_1250/ir
GRADE_IR_breezeway_acs ?= build/signoff/breezeway_acs_1250/ir
grade_settings = PARTITION_LAYOUT=$(FLOW)/acs_channel_1250 PARTITION_NICKNAME=acs_channel_1250 \
	TOP_LAYOUT=$(FLOW)/breezeway_acs_1250 TOP_NICKNAME=breezeway_acs_1250 CONSTRAINT_SUFFIX=_1250 \
	TIMING=$(GRADE_CHECKS)/timing CURRENT=$(GRADE_CHECKS)/current_density FLAT_TIMING_CASE=flat_timing_fast_core_1250 \
	IR_acs_channel=$(GRADE_IR_acs_channel) IR_breezeway_acs=$(GRADE_IR_breezeway_acs)

OWN_CHECKS_1250 := latency-1250 vt-mix-1250 reset-x-1250 scan-shift-1250 clock-figures-1250 gray-spread-1250 \
	flat-timing-1250 channel-widths-1250 exception-proofs-1250 current-density-1250 check-acs_channel_1250 \
	check-breezeway_acs_1250 check-breezeway_acs_1250-final
.PHONY: own-checks-1250 $(OWN_CHECKS_1250)

own-checks-1250:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_1250)

$(foreach check,latency vt-mix gray-spread flat-timing channel-widths exception-proofs, \
	$(eval $(check)-1250: ; $$(MAKE) --no-print-directory $(check) $$(grade_settings)))

# the grade's RTL is release 1.1's patched copy, so its reset simulation is release 1.1's, run again in the
# grade's folder
reset-x-1250:
	$(MAKE) --no-print-directory reset-x-eco1 RESET_X_ECO1=$(GRADE_CHECKS)/reset_x SCAN=$(GRADE_CHECKS)/scan

# release 1.1's runs come first, the ECO top with the release's partition, for each memory clock pin's arrival at
# each level before the grade
GRADE_REFERENCE = $(GRADE_CHECKS)/release_1_1

clock-figures-1250:
	$(MAKE) --no-print-directory clock-figures TOP_LAYOUT=$(ECO1) TIMING=$(GRADE_REFERENCE)
	$(MAKE) --no-print-directory clock-figures $(grade_settings) \
	  $(foreach run,$(LEVELS) flat,CLOCK_REFERENCE_$(run)=$(GRADE_REFERENCE)/$(run)/memory_clock_pins.txt)

# the IR folders exist only after the grade's sign-off, and each missing one fails here by name
current-density-1250:
	status=0; for folder in $(GRADE_IR_acs_channel) $(GRADE_IR_breezeway_acs); do for net in VDD VSS; do \
	  for file in $$folder/$$net.current.csv $$folder/$$net.tcl $$folder/$$net.log; do \
	    test -s $$file || { echo "FAIL missing $$file, which the grade's sign-off writes"; status=1; }; \
	  done; done; done; exit $$status
	$(MAKE) --no-print-directory current-density $(grade_settings)

# scan shift through every chain of both grade levels in the grade's scan folder, the partition's placed netlist
# alone and the top's final netlist with the partition's inside and the lag memories' clocks watched
SCAN_LEFS_acs_channel_1250 := $(SCAN_LEFS_acs_channel)
SCAN_LEFS_breezeway_acs_1250 := $(filter-out %/acs_channel.lef,$(SCAN_LEFS_breezeway_acs)) \
	$(SCAN_LAYOUTS)/acs_channel_1250/acs_channel.lef
SCAN_PARTITION_CHAINS_breezeway_acs_1250 := PARTITION_CHAINS=$(SCAN)/acs_channel_1250/chains.args

$(eval $(call scan_shift_partition_rule,acs_channel_1250))
$(eval $(call watched_scan_shift_rule,scan-shift-breezeway_acs_1250,$(SCAN)/breezeway_acs_1250,$(FLOW)/breezeway_acs_1250/final.def,$(call results,breezeway_acs_1250)/6_final.v,breezeway_acs_1250,acs_channel_1250))

scan-shift-1250:
	$(MAKE) --no-print-directory scan-shift-acs_channel_1250 scan-shift-breezeway_acs_1250 SCAN=$(GRADE_CHECKS)/scan

# the floorplan check on the placed databases of both levels, and on the routed top
GRADE_FLOORPLAN = $(GRADE_CHECKS)/floorplan

$(eval $(call floorplan_check_rule,check-acs_channel_1250,acs_channel_1250,acs_channel,$(FLOW)/acs_channel_1250/placed.odb,$(GRADE_FLOORPLAN)/acs_channel,$(call reports,acs_channel_1250)/3_3_utilization.txt))
$(eval $(call floorplan_check_rule,check-breezeway_acs_1250,breezeway_acs_1250,breezeway_acs,$(FLOW)/breezeway_acs_1250/placed.odb,$(GRADE_FLOORPLAN)/breezeway_acs))
$(eval $(call floorplan_check_rule,check-breezeway_acs_1250-final,breezeway_acs_1250,breezeway_acs,$(FLOW)/breezeway_acs_1250/final.odb,$(GRADE_FLOORPLAN)/breezeway_acs_final))

# the grade's hand-off: both levels' views from the grade's own work folders, the SDC written standalone from the
# grade's constraints, and the release's read-back with its three broken cases on that folder
HANDOFF_1250 := build/handoff_1250
HANDOFF_CHECK_1250 := build/handoff-check_1250
GRADE_RELEASE := 1.2 (1,250 MHz grade)

$(eval $(call views_rule,breezeway_acs,$(FLOW)/breezeway_acs_1250,orfs_1250,results_1250))
$(foreach level,$(LEVELS),$(foreach mode,func shift, \
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(HANDOFF_1250),$(FLOW)/$(level)_1250,orfs_1250,_1250))))

$(eval $(call handoff_rules,handoff-1250,handoff-check-1250,$(HANDOFF_1250),$(HANDOFF_CHECK_1250),$(FLOW)/breezeway_acs_1250,$(call results,breezeway_acs_1250),--release "$(GRADE_RELEASE)",$(FLOW)/acs_channel_1250,$(call results,acs_channel_1250)))

# release 1.3: spare cells added to both levels of release 1.1 by an ECO on each level's released routed database,
# in work folders of their own. The top's stage takes the spared partition's views in place of the release's.
ECO2_LEVELS := acs_channel breezeway_acs
ECO2_acs_channel := $(FLOW)/acs_channel_eco2
ECO2_breezeway_acs := $(FLOW)/breezeway_acs_eco2
ECO2_START_acs_channel := $(FLOW)/acs_channel/final.odb
ECO2_START_breezeway_acs := $(ECO1)/final.odb
ECO2_SETTINGS_breezeway_acs = PARTITION_DIR=$(CURDIR)/$(ECO2_acs_channel)
eco2_results = $(ECO2_$(1))/results/asap7/$(1)/base
eco2_repair = $(call eco_session,$(1),$(2),$(3),$(4),$(5)) WORK_HOME=$(CURDIR)/$(ECO2_$(1)) $(ECO2_SETTINGS_$(1)) \
	RUN_LOG_NAME_STEM=eco2_$(2)_$(3)
ECO2_OTHER_acs_channel := breezeway_acs
ECO2_OTHER_breezeway_acs := acs_channel
# the other level in flat timing ahead of fill: release 1.1's top for the partition, the spared partition for the top
ECO2_FLAT_acs_channel = $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef
ECO2_FLAT_breezeway_acs = $(call eco2_results,acs_channel)/6_final.v $(call eco2_results,acs_channel)/6_final.spef
ECO2_FLAT_LAYOUTS_acs_channel = TOP_LAYOUT=$(ECO1) PARTITION_LAYOUT=$(ECO2_acs_channel)
ECO2_FLAT_LAYOUTS_breezeway_acs = TOP_LAYOUT=$(ECO2_breezeway_acs) PARTITION_LAYOUT=$(ECO2_acs_channel)
ECO2_GDS_breezeway_acs = $(ECO2_acs_channel)/final.gds
# the final report's netlist and extraction come with each level's GDS
$(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef: $(ECO1)/final.gds ;
$(call eco2_results,acs_channel)/6_final.v $(call eco2_results,acs_channel)/6_final.spef: $(ECO2_acs_channel)/final.gds ;
eco2_reports = $(ECO2_$(1))/reports/asap7/$(1)/base
orfs_eco2 = $(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(ECO2_$(1)) $(ECO2_SETTINGS_$(1))
eco2_session = $(call orfs_eco2,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=eco2_$(basename $(notdir $(2))) \
	ECO_SDC=$(abspath $(CONSTRAINTS)/$(1).func.sdc) ECO_INPUT=$(abspath $(3)) ECO_OUTPUT=$(abspath $(4))
ECO2_SCRIPTS = $(sort $(wildcard flow/$(1)_eco2/*.tcl flow/spare_cells/*.tcl flow/spare_cells/*.py))

define eco2_rules
$(ECO2_$(1))/layout.inputs: $(ECO2_START_$(1)) FORCE
	$$(call stamp,$(ECO2_START_$(1)) $(CONSTRAINTS)/$(1).func.sdc $(CONSTRAINTS)/$(1).shift.sdc \
	  $$(call LAYOUT_SCRIPTS,$(1)) $$(call ECO2_SCRIPTS,$(1)) $$(ECO2_INPUTS_$(1)))

# the groups placed and tied, every other cell held in place
$(ECO2_$(1))/spares_placed.odb: $(ECO2_$(1))/layout.inputs
	mkdir -p $(call eco2_results,$(1)) $(call eco2_reports,$(1))
	$$(call eco2_session,$(1),flow/$(1)_eco2/spares.tcl,$(ECO2_START_$(1)),) > $(ECO2_$(1))/spares.log 2>&1 \
	  || { tail -n 30 $(ECO2_$(1))/spares.log; exit 1; }
	cat $(call eco2_reports,$(1))/spares.txt
	cp $(call eco2_results,$(1))/spares_placed.odb $$@

# the spares' nets routed in a scratch session that holds every other net's wires, then taken into the database
$(ECO2_$(1))/spares_routed.odb: $(ECO2_$(1))/spares_placed.odb
	HELD_DEF_INPUT=$(abspath $(call eco2_results,$(1)))/spares_placed.def \
	  HELD_NETS=$(abspath $(call eco2_results,$(1)))/spare_nets.txt \
	  HELD_RELEASED=$(abspath $(call eco2_results,$(1)))/released_nets.txt \
	  HELD_DRC=$(abspath $(call eco2_reports,$(1)))/held_drc.rpt \
	  HELD_DEF_OUTPUT=$(abspath $(call eco2_results,$(1)))/held_routed.def \
	  $$(call orfs_eco2,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/spare_cells/held_route.tcl RUN_LOG_NAME_STEM=eco2_held_route \
	  > $(ECO2_$(1))/held_route.log 2>&1 || { tail -n 30 $(ECO2_$(1))/held_route.log; exit 1; }
	grep -h '^held:' $(ECO2_$(1))/held_route.log
	test ! -s $(call eco2_reports,$(1))/held_drc.rpt || { head -n 20 $(call eco2_reports,$(1))/held_drc.rpt; exit 1; }
	python3 flow/spare_cells/routed_nets.py $(call eco2_results,$(1))/held_routed.def \
	  $(call eco2_results,$(1))/spare_nets.txt,$(call eco2_results,$(1))/released_nets.txt $(call eco2_results,$(1))/spare_wires.def
	SPARE_WIRES=$(abspath $(call eco2_results,$(1)))/spare_wires.def \
	  $$(call eco2_session,$(1),flow/spare_cells/routed.tcl,$$<,$$@) > $(ECO2_$(1))/spares_routed.log 2>&1 \
	  || { tail -n 30 $(ECO2_$(1))/spares_routed.log; exit 1; }
	cat $(call eco2_reports,$(1))/spares_routed.txt

# setup and hold repair where a mode misses, func first, in the release's ECO sessions, then both modes timed
# without repair, all ahead of fill
$(ECO2_$(1))/repaired.odb: $(ECO2_$(1))/spares_routed.odb
	rm -f $(call eco2_reports,$(1))/eco_*_repair.txt $(call eco2_reports,$(1))/eco_*_final.txt
	$$(call eco2_repair,$(1),func,repair,$$<,$(ECO2_$(1))/func.odb) > $(ECO2_$(1))/func_repair.log 2>&1 \
	  || { tail -n 30 $(ECO2_$(1))/func_repair.log; exit 1; }
	$$(call eco2_repair,$(1),shift,repair,$(ECO2_$(1))/func.odb,$(ECO2_$(1))/shift.odb) > $(ECO2_$(1))/shift_repair.log 2>&1 \
	  || { tail -n 30 $(ECO2_$(1))/shift_repair.log; exit 1; }
	$$(call eco2_repair,$(1),func,final,$(ECO2_$(1))/shift.odb,) > $(ECO2_$(1))/func_final.log 2>&1 \
	  || { cat $(call eco2_reports,$(1))/eco_func_final.txt; exit 1; }
	$$(call eco2_repair,$(1),shift,final,$(ECO2_$(1))/shift.odb,) > $(ECO2_$(1))/shift_final.log 2>&1 \
	  || { cat $(call eco2_reports,$(1))/eco_shift_final.txt; exit 1; }
	cat $(call eco2_reports,$(1))/eco_*_repair.txt $(call eco2_reports,$(1))/eco_*_final.txt
	$$(call eco2_session,$(1),flow/spare_cells/netlist.tcl,$(ECO2_$(1))/shift.odb,$(ECO2_$(1))/repaired.v) \
	  > $(ECO2_$(1))/netlist.log 2>&1 || { tail -n 30 $(ECO2_$(1))/netlist.log; exit 1; }
	cp $(ECO2_$(1))/shift.odb $$@

# flat timing of both modes ahead of fill, with the other level as its stage gives it
$(ECO2_$(1))/flat_before_fill.txt: $(ECO2_$(1))/repaired.odb $(ECO2_FLAT_$(1))
	rm -rf $(ECO2_$(1))/flat_before_fill
	mkdir -p $(ECO2_$(1))/flat_before_fill/$(1) $(ECO2_$(1))/flat_before_fill/$(ECO2_OTHER_$(1))
	cp $(ECO2_$(1))/repaired.v $(ECO2_$(1))/flat_before_fill/$(1)/final.v
	cp $(call eco2_results,$(1))/eco_func.spef $(ECO2_$(1))/flat_before_fill/$(1)/final.spef
	cp $(filter %.v,$(ECO2_FLAT_$(1))) $(ECO2_$(1))/flat_before_fill/$(ECO2_OTHER_$(1))/final.v
	cp $(filter %.spef,$(ECO2_FLAT_$(1))) $(ECO2_$(1))/flat_before_fill/$(ECO2_OTHER_$(1))/final.spef
	status=0; for mode in func shift; do \
	  LEVEL=flat MODE=$$$$mode $$(timing_settings) $(ECO2_FLAT_LAYOUTS_$(1)) TIMING_DIR=$(ECO2_$(1))/flat_before_fill \
	    CONSTRAINTS=$(CONSTRAINTS) $$(PLACE_ROUTE_EXE) -exit -no_init -threads $$(TIMING_THREADS) scripts/flat_timing.tcl \
	    > $(ECO2_$(1))/flat_before_fill/flat_timing_$$$$mode.log 2>&1 || status=1; \
	  cat $(ECO2_$(1))/flat_before_fill/flat/flat_timing_$$$$mode.txt || status=1; \
	done; exit $$$$status
	cat $(ECO2_$(1))/flat_before_fill/flat/flat_timing_*.txt > $$@

# fill, antennas, the final report and the GDS
$(ECO2_$(1))/routed.odb: $(ECO2_$(1))/repaired.odb $(ECO2_$(1))/flat_before_fill.txt
	$$(call eco2_session,$(1),flow/spare_cells/fill.tcl,$$<,$(ECO2_$(1))/filled.odb) > $(ECO2_$(1))/fill.log 2>&1 \
	  || { tail -n 30 $(ECO2_$(1))/fill.log; exit 1; }
	$$(call eco2_session,$(1),flow/breezeway_acs_eco1/antenna.tcl,$(ECO2_$(1))/filled.odb,$$@) > $(ECO2_$(1))/antenna.log 2>&1 \
	  || { cat $(call eco2_reports,$(1))/eco1_antenna.txt || tail -n 30 $(ECO2_$(1))/antenna.log; exit 1; }
	cat $(call eco2_reports,$(1))/eco1_antenna.txt

$(ECO2_$(1))/final.gds: $(ECO2_$(1))/routed.odb $(ECO2_GDS_$(1))
	cp $$< $(call eco2_results,$(1))/5_route.odb
	cp $(call results,$(1))/5_route.sdc $(call eco2_results,$(1))/5_route.sdc
	$$(call orfs_eco2,$(1)) do-finish > $(ECO2_$(1))/finish.log 2>&1 || { tail -n 30 $(ECO2_$(1))/finish.log; exit 1; }
	$$(call orfs_eco2,$(1)) do-gds > $(ECO2_$(1))/gds.log 2>&1 || { tail -n 30 $(ECO2_$(1))/gds.log; exit 1; }
	cp $(call eco2_results,$(1))/6_final.odb $(ECO2_$(1))/final.odb
	cp $(call eco2_results,$(1))/6_final.def $(ECO2_$(1))/final.def
	cp $(call eco2_results,$(1))/6_final.gds $$@

$(ECO2_$(1))/final.def $(ECO2_$(1))/final.odb: $(ECO2_$(1))/final.gds ;
endef
$(foreach level,$(ECO2_LEVELS),$(eval $(call eco2_rules,$(level))))

# the spared partition's abstract and timing views, one session a corner, which the top's stage times it by
ECO2_VIEWS := $(ECO2_acs_channel)/acs_channel.lef $(foreach corner,slow fast typical,$(ECO2_acs_channel)/acs_channel_$(corner).lib)
$(eval $(call views_rule,acs_channel,$(ECO2_acs_channel),orfs_eco2,eco2_results))
$(filter %.lib,$(ECO2_VIEWS)): $(ECO2_acs_channel)/acs_channel.lef ;
$(ECO2_breezeway_acs)/layout.inputs: $(ECO2_VIEWS)
ECO2_INPUTS_breezeway_acs = $(ECO2_VIEWS)

.PHONY: eco2-layout eco2-changes eco2-equivalence
eco2-layout: $(foreach level,$(ECO2_LEVELS),$(ECO2_$(level))/final.gds) $(ECO2_VIEWS)

# the cells and wires that the spares changed against each released level, after a DEF cut off in its components
# that must fail
eco2-changes: $(foreach level,$(ECO2_LEVELS),$(ECO2_$(level))/final.def)
	head -n 4000 $(ECO2_acs_channel)/final.def > $(ECO2_acs_channel)/changes_cut.def
	! python3 scripts/eco_changes.py $(FLOW)/acs_channel/final.def $(ECO2_acs_channel)/changes_cut.def \
	  > $(ECO2_acs_channel)/changes_cut.txt 2>&1
	grep '^FAIL .*changes_cut.def: no COMPONENTS or NETS section' $(ECO2_acs_channel)/changes_cut.txt
	python3 scripts/eco_changes.py $(FLOW)/acs_channel/final.def $(ECO2_acs_channel)/final.def > $(ECO2_acs_channel)/changes.txt
	python3 scripts/eco_changes.py $(ECO1)/final.def $(ECO2_breezeway_acs)/final.def > $(ECO2_breezeway_acs)/changes.txt
	for level in $(ECO2_LEVELS); do echo "$$level: $$(head -n 2 $(FLOW)/$${level}_eco2/changes.txt | paste -sd ' ')"; \
	  grep -v '^added\|^rerouted\|^new net' $(FLOW)/$${level}_eco2/changes.txt | tail -n +3; done

# each final netlist with spares against its RTL, taps and fill left out: the partition with its scan chains, the
# top against release 1.1's patched RTL with the partitions as black boxes, in release 1.1's work folder, whose
# synthesis stages the proof reads. The netlist is written by the flow's script for the placed netlist, in a folder
# where that name stands for the final database.
define eco2_netlist
rm -rf $(ECO2_$(1))/equivalence_netlist
mkdir -p $(ECO2_$(1))/equivalence_netlist
ln -s $(abspath $(ECO2_$(1)))/final.odb $(ECO2_$(1))/equivalence_netlist/3_place.odb
$(call orfs_eco2,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
  RESULTS_DIR=$(abspath $(ECO2_$(1)))/equivalence_netlist > $(ECO2_$(1))/equivalence_netlist.log 2>&1
grep -c '^\s*[A-Z][A-Za-z0-9]*_ASAP7_75t_[RLS]*L* *\\\?spare_' $(ECO2_$(1))/equivalence_netlist/3_place.v
endef

eco2-equivalence: $(foreach level,$(ECO2_LEVELS),$(ECO2_$(level))/final.odb) $(ECO1_COPY)
	$(call eco2_netlist,acs_channel)
	$(call prove_equivalent,acs_channel,$(ECO2_acs_channel)/equivalence_netlist/3_place.v,$(ECO2_acs_channel)/equivalence)
	$(call eco2_netlist,breezeway_acs)
	$(call prove_equivalent_sources,breezeway_acs,$(ECO1),$(RTL_breezeway_acs_eco1),$(ECO2_breezeway_acs)/equivalence_netlist/3_place.v,$(ECO2_breezeway_acs)/equivalence)

# the own checks on the spare levels' layouts, as on release 1.1's, each writing under a folder of its own. The
# latency and the reset simulation read release 1.1's synthesized netlists and patched RTL, which the spares leave
# as they are, so latency-eco1 and reset-x-eco1 serve both releases.
ECO2_CHECKS ?= build/eco2_checks
ECO2_SIGNOFF_acs_channel ?= build/signoff/acs_channel_eco2
ECO2_SIGNOFF_breezeway_acs ?= build/signoff/breezeway_acs_eco2
eco2_settings = PARTITION_LAYOUT=$(ECO2_acs_channel) TOP_LAYOUT=$(ECO2_breezeway_acs) TIMING=$(ECO2_CHECKS)/timing \
	CURRENT=$(ECO2_CHECKS)/current_density IR_acs_channel=$(ECO2_SIGNOFF_acs_channel)/ir \
	IR_breezeway_acs=$(ECO2_SIGNOFF_breezeway_acs)/ir

OWN_CHECKS_ECO2 := vt-mix-eco2 scan-shift-eco2 clock-figures-eco2 gray-spread-eco2 flat-timing-eco2 channel-widths-eco2 \
	exception-proofs-eco2 current-density-eco2 check-acs_channel-eco2 check-breezeway_acs-eco2 spare-check
.PHONY: own-checks-eco2 $(OWN_CHECKS_ECO2)

own-checks-eco2:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_ECO2)

$(foreach check,vt-mix gray-spread flat-timing channel-widths exception-proofs, \
	$(eval $(check)-eco2: ; $$(MAKE) --no-print-directory $(check) $$(eco2_settings)))

# the IR folders exist only after the spare levels' sign-offs, and each missing one fails here by name
current-density-eco2:
	status=0; for folder in $(ECO2_SIGNOFF_acs_channel)/ir $(ECO2_SIGNOFF_breezeway_acs)/ir; do for net in VDD VSS; do \
	  for file in $$folder/$$net.current.csv $$folder/$$net.tcl $$folder/$$net.log; do \
	    test -s $$file || { echo "FAIL missing $$file, which the spare level's sign-off writes"; status=1; }; \
	  done; done; done; exit $$status
	$(MAKE) --no-print-directory current-density $(eco2_settings)

# release 1.1's runs come first, its top with the release's partition, for each memory clock pin's arrival at each
# level before the spares; the spare flip-flops count among the registers of the insertion and skew figures
ECO2_REFERENCE = $(ECO2_CHECKS)/release_1_1

clock-figures-eco2:
	$(MAKE) --no-print-directory clock-figures TOP_LAYOUT=$(ECO1) TIMING=$(ECO2_REFERENCE)
	$(MAKE) --no-print-directory clock-figures $(eco2_settings) \
	  $(foreach run,$(LEVELS) flat,CLOCK_REFERENCE_$(run)=$(ECO2_REFERENCE)/$(run)/memory_clock_pins.txt)

# the floorplan check on both routed databases, the partition's with the release's placement figures beside it.
# It counts every scan flip-flop outside a chain as a fault, so it reads a copy without the spares, which the spare
# check judges.
$(ECO2_CHECKS)/floorplan/%_without_spares.def: $(ECO2_CHECKS)/floorplan/%_without_spares.odb ;
$(ECO2_CHECKS)/floorplan/%_without_spares.odb: $(FLOW)/%_eco2/final.odb scripts/without_spares.tcl
	mkdir -p $(@D)
	SPARE_DB=$< OUTPUT_DB=$@ $(PLACE_ROUTE_EXE) -exit -no_init -threads 1 scripts/without_spares.tcl > $@.log 2>&1 \
	  || { tail -n 5 $@.log; exit 1; }
	grep 'spare cells taken out' $@.log

$(eval $(call floorplan_check_rule,check-acs_channel-eco2,acs_channel,acs_channel,$(ECO2_CHECKS)/floorplan/acs_channel_without_spares.odb,$(ECO2_CHECKS)/floorplan/acs_channel,$(call reports,acs_channel)/3_3_utilization.txt))
$(eval $(call floorplan_check_rule,check-breezeway_acs-eco2,breezeway_acs,breezeway_acs,$(ECO2_CHECKS)/floorplan/breezeway_acs_without_spares.odb,$(ECO2_CHECKS)/floorplan/breezeway_acs))

# scan shift through every chain of the spare top's final netlist, with the release's partition netlists inside and
# the lag memories' clocks watched, as for release 1.1. The chains are traced on the copy of the top without its
# spares, whose flip-flops join no chain.
$(eval $(call watched_scan_shift_rule,scan-shift-eco2,$(ECO2_CHECKS)/scan,$(ECO2_CHECKS)/floorplan/breezeway_acs_without_spares.def,$(call eco2_results,breezeway_acs)/6_final.v,breezeway_acs,acs_channel))

# release 1.3 hand-off: both levels' views from the spare levels' work folders, read back as for the release, with
# the spare cells counted in each netlist against its final DEF and the top's 32 memory clock gates
HANDOFF_ECO2 := build/handoff_eco2
HANDOFF_CHECK_ECO2 := build/handoff-check_eco2
ECO2_RELEASE := 1.3 (spare cells)

$(eval $(call views_rule,breezeway_acs,$(ECO2_breezeway_acs),orfs_eco2,eco2_results))
$(foreach level,$(ECO2_LEVELS),$(foreach mode,func shift, \
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(HANDOFF_ECO2),$(ECO2_$(level)),orfs_eco2))))

$(eval $(call handoff_rules,handoff-eco2-views,handoff-check-eco2,$(HANDOFF_ECO2),$(HANDOFF_CHECK_ECO2),$(ECO2_breezeway_acs),$(call eco2_results,breezeway_acs),--release "$(ECO2_RELEASE)",$(ECO2_acs_channel),$(call eco2_results,acs_channel)))

# a hand-off read-back figure that tells one release's views from another's: a count of cells in the netlist
handoff_cells = python3 scripts/handoff_cells.py

.PHONY: handoff-eco2 handoff-cells-eco1 handoff-cells-eco2
handoff-eco2: handoff-eco2-views
	$(MAKE) --no-print-directory handoff-cells-eco2

handoff-cells-eco2:
	! $(handoff_cells) $(HANDOFF_ECO1)/acs_channel.v --master '.*' --name 'spare_.*' --count $(ECO2_acs_channel)/final.def
	$(handoff_cells) $(HANDOFF_ECO2)/acs_channel.v --master '.*' --name 'spare_.*' --count $(ECO2_acs_channel)/final.def
	$(handoff_cells) $(HANDOFF_ECO2)/breezeway_acs.v --master '.*' --name 'spare_.*' --count $(ECO2_breezeway_acs)/final.def
	$(handoff_cells) $(HANDOFF_ECO2)/breezeway_acs.v --master ICGx8DC_ASAP7_75t_L --count 32

# release 1.1's views hold the 32 memory clock gates, which release 1.0.1's lack
handoff-cells-eco1:
	! $(handoff_cells) $(HANDOFF)/breezeway_acs.v --master ICGx8DC_ASAP7_75t_L --count 32
	$(handoff_cells) $(HANDOFF_ECO1)/breezeway_acs.v --master ICGx8DC_ASAP7_75t_L --count 32

# spare check
# a level's bad cases run first, and each must fail with a report line for every pattern of its fail file

.PHONY: spare-check $(addprefix spare-check-,$(ECO2_LEVELS))

SPARE_CHECK := build/spare_check
SPARE_CASES := spare_output_used spare_not_dont_touch spare_group_moved spare_clock_root spare_tie_crossed spare_none \
	spare_flop_missing
SPARE_CASES_acs_channel := $(SPARE_CASES)
SPARE_CASES_breezeway_acs := $(SPARE_CASES) spare_logic_in_channel

# level, report folder and settings
spare_check = LEVEL=$(1) SPARE_DB=$(ECO2_$(1))/final.odb TIMING_DIR=$(2) $(3) $(PLACE_ROUTE_EXE) -exit -no_init -threads 1 \
	scripts/check_spares.tcl > $(2)/$(1).log 2>&1

$(addprefix spare-check-,$(ECO2_LEVELS)): spare-check-%:
	test -s $(ECO2_$*)/final.odb || { echo "FAIL missing input $(ECO2_$*)/final.odb"; exit 1; }
	for case in $(SPARE_CASES_$*); do \
	  test -s tests/cases/$$case/fail_$*.txt || { echo "FAIL missing input tests/cases/$$case/fail_$*.txt"; exit 1; }; \
	  mkdir -p $(SPARE_CHECK)/$$case; rm -f $(SPARE_CHECK)/$$case/$*/spares.txt; \
	  if $(call spare_check,$*,$(SPARE_CHECK)/$$case,SPARE_EDIT=tests/cases/$$case/edit.tcl); then \
	    echo "FAIL the spare check of $* passes the bad case $$case"; exit 1; fi; \
	  while read -r pattern; do \
	    line=$$(grep -E -m 1 "$$pattern" $(SPARE_CHECK)/$$case/$*/spares.txt) \
	      || { echo "FAIL no line of $(SPARE_CHECK)/$$case/$*/spares.txt matches $$pattern"; \
	        tail -n 5 $(SPARE_CHECK)/$$case/$*.log; exit 1; }; \
	    echo "$$case: $$line"; \
	  done < tests/cases/$$case/fail_$*.txt; \
	done
	mkdir -p $(SPARE_CHECK)
	rm -f $(SPARE_CHECK)/$*/spares.txt
	$(call spare_check,$*,$(SPARE_CHECK)) || { cat $(SPARE_CHECK)/$*/spares.txt 2>/dev/null || tail -n 5 $(SPARE_CHECK)/$*.log; exit 1; }
	cat $(SPARE_CHECK)/$*/spares.txt

spare-check:
	status=0; for level in $(ECO2_LEVELS); do $(MAKE) --no-print-directory spare-check-$$level || status=1; done; exit $$status

# pictures of the spare levels with each group marked: on the placed spares with the diamond of each group's reach,
# to judge the grid before routing, and on the final layouts
SPARE_REACH_acs_channel := 20
SPARE_REACH_breezeway_acs := 40

# level, DEF, picture without its extension, and the reach of the diamonds (0 for none)
define spare_picture_rule
$(3).png: $(2) scripts/spare_picture.tcl scripts/spare_marks.py
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(2)) PICTURE_FILE=$(abspath $(3))_layout.png \
	  PICTURE_GROUPS=$(abspath $(3)).groups $$(call orfs_eco2,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/spare_picture.tcl \
	  RUN_LOG_NAME_STEM=spare_picture OPENROAD_EXE=$(shell command -v openroad) > $(3).log 2>&1
	python3 scripts/spare_marks.py $(3)_layout.png $(3).groups $(4) $$@
endef
$(foreach level,$(ECO2_LEVELS),$(eval $(call eco2_results,$(level))/spares_placed.def: $(ECO2_$(level))/spares_placed.odb ;))
$(foreach level,$(ECO2_LEVELS),$(eval $(call spare_picture_rule,$(level),$(call eco2_results,$(level))/spares_placed.def,$(FLOW)/pictures/$(level)_spares_placed,$(SPARE_REACH_$(level)))))
$(foreach level,$(ECO2_LEVELS),$(eval $(call spare_picture_rule,$(level),$(ECO2_$(level))/final.def,$(FLOW)/pictures/$(level)_eco2,0)))

.PHONY: spare-pictures
spare-pictures: $(foreach level,$(ECO2_LEVELS),$(FLOW)/pictures/$(level)_spares_placed.png $(FLOW)/pictures/$(level)_eco2.png)

# release 1.3.1's own checks: the metal change's top with release 1.3's spared partition, each writing under a
# folder of its own. The top's folder has a name of its own, apart from ECO3, so that the checks can be pointed at
# another top (ECO3_TOP and ECO3_SPARES_USED on the command line) while the reset simulation still reads the
# patched RTL copy in ECO3.
ECO3_TOP ?= $(FLOW)/breezeway_acs_eco3
ECO3_TOP_RESULTS = $(ECO3_TOP)/results/asap7/breezeway_acs/base
ECO3_SPARES_USED ?= $(ECO3_TOP_RESULTS)/used_spares.txt
ECO3_CHECKS ?= build/eco3_checks
ECO3_SIGNOFF ?= build/signoff/breezeway_acs_eco3
eco3_settings = PARTITION_LAYOUT=$(ECO2_acs_channel) TOP_LAYOUT=$(ECO3_TOP) TIMING=$(ECO3_CHECKS)/timing \
	CURRENT=$(ECO3_CHECKS)/current_density IR_acs_channel=$(ECO2_SIGNOFF_acs_channel)/ir \
	IR_breezeway_acs=$(ECO3_SIGNOFF)/ir

OWN_CHECKS_ECO3 := latency-eco3 vt-mix-eco3 reset-x-eco3 scan-shift-eco3 clock-figures-eco3 gray-spread-eco3 \
	flat-timing-eco3 channel-widths-eco3 exception-proofs-eco3 current-density-eco3 check-acs_channel-eco3 \
	check-breezeway_acs-eco3 spare-check-eco3
.PHONY: own-checks-eco3 $(OWN_CHECKS_ECO3) reset-x-eco3-sources

own-checks-eco3:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_ECO3)

$(foreach check,vt-mix gray-spread flat-timing channel-widths exception-proofs, \
	$(eval $(check)-eco3: ; $$(MAKE) --no-print-directory $(check) $$(eco3_settings)))

# the latency on the final netlists, since the change rewired the top after synthesis
latency-eco3: $(call eco2_results,acs_channel)/6_final.v $(ECO3_TOP_RESULTS)/6_final.v
	! python3 scripts/check_latency.py tests/cases/latency_extra_stage/acs_channel.v tests/cases/latency_extra_stage/breezeway_acs.v
	python3 scripts/check_latency.py $^

# The patched RTL's rules come later in this file, so its file list reaches the simulation's prerequisites through a
# second make, which also brings the copy up to date.
RESET_X_ECO3 ?= $(ECO3_CHECKS)/reset_x

reset-x-eco3:
	$(MAKE) --no-print-directory reset-x-eco3-sources \
	  RESET_X_ECO3_SOURCES="$(RTL_breezeway_acs_eco3) $(sort $(filter $(ECO3)/rtl/models/%.sv,$(ECO3_COPY)))"

reset-x-eco3-sources: $(RESET_X_ECO3_SOURCES) tests/reset_x/reset_x_tb.sv | $(SCAN)/models/asap7_L.v
	test -n "$(RESET_X_ECO3_SOURCES)" || { echo "FAIL no sources of release 1.3.1's patched RTL"; exit 1; }
	$(call simulate_reset_x,$(RESET_X_ECO3),$(SCAN)/models/asap7_L.v)

# the IR folders exist only after the sign-offs of release 1.3.1's top and release 1.3's partition, and each
# missing file fails here by name
current-density-eco3:
	status=0; for folder in $(ECO2_SIGNOFF_acs_channel)/ir $(ECO3_SIGNOFF)/ir; do for net in VDD VSS; do \
	  for file in $$folder/$$net.current.csv $$folder/$$net.tcl $$folder/$$net.log; do \
	    test -s $$file || { echo "FAIL missing $$file, which the sign-off of its level writes"; status=1; }; \
	  done; done; done; exit $$status
	$(MAKE) --no-print-directory current-density $(eco3_settings)

# release 1.3's runs come first, for each memory clock pin's arrival at each level before the change
ECO3_REFERENCE = $(ECO3_CHECKS)/release_1_3

clock-figures-eco3:
	$(MAKE) --no-print-directory clock-figures PARTITION_LAYOUT=$(ECO2_acs_channel) TOP_LAYOUT=$(ECO2_breezeway_acs) \
	  TIMING=$(ECO3_REFERENCE)
	$(MAKE) --no-print-directory clock-figures $(eco3_settings) \
	  $(foreach run,$(LEVELS) flat,CLOCK_REFERENCE_$(run)=$(ECO3_REFERENCE)/$(run)/memory_clock_pins.txt)

# The partition is release 1.3's, so its floorplan check is release 1.3's target, run in a folder of this release.
# The top's copy without spares also leaves out the spares that the change uses, which the spare check judges.
check-acs_channel-eco3:
	$(MAKE) --no-print-directory check-acs_channel-eco2 ECO2_CHECKS=$(ECO3_CHECKS)/partition

$(ECO3_CHECKS)/floorplan/breezeway_acs_without_spares.def: $(ECO3_CHECKS)/floorplan/breezeway_acs_without_spares.odb ;
$(ECO3_CHECKS)/floorplan/breezeway_acs_without_spares.odb: $(ECO3_TOP)/final.odb scripts/without_spares.tcl
	mkdir -p $(@D)
	SPARE_DB=$< OUTPUT_DB=$@ $(PLACE_ROUTE_EXE) -exit -no_init -threads 1 scripts/without_spares.tcl > $@.log 2>&1 \
	  || { tail -n 5 $@.log; exit 1; }
	grep 'spare cells taken out' $@.log

$(eval $(call floorplan_check_rule,check-breezeway_acs-eco3,breezeway_acs,breezeway_acs,$(ECO3_CHECKS)/floorplan/breezeway_acs_without_spares.odb,$(ECO3_CHECKS)/floorplan/breezeway_acs))

# scan shift through every chain of the change's final netlist, as for release 1.3
$(eval $(call watched_scan_shift_rule,scan-shift-eco3,$(ECO3_CHECKS)/scan,$(ECO3_CHECKS)/floorplan/breezeway_acs_without_spares.def,$(ECO3_TOP_RESULTS)/6_final.v,breezeway_acs,acs_channel))

# The spare check of the partition is release 1.3's. The top's reads the change's list of used spares, and each
# of the top's bad cases must fail with that list too, the case of a used spare left off the list first.
SPARE_CHECK_ECO3 := build/spare_check_eco3
SPARE_CASES_ECO3 := spare_used_unlisted $(SPARE_CASES_breezeway_acs)
spare_check_eco3 = LEVEL=breezeway_acs SPARE_DB=$(ECO3_TOP)/final.odb SPARE_USED=$(ECO3_SPARES_USED) TIMING_DIR=$(1) $(2) \
	$(PLACE_ROUTE_EXE) -exit -no_init -threads 1 scripts/check_spares.tcl > $(1)/breezeway_acs.log 2>&1

spare-check-eco3:
	status=0; $(MAKE) --no-print-directory spare-check-acs_channel SPARE_CHECK=$(SPARE_CHECK_ECO3) || status=1; \
	$(MAKE) --no-print-directory spare-check-eco3-top || status=1; exit $$status

.PHONY: spare-check-eco3-top
spare-check-eco3-top:
	test -s $(ECO3_TOP)/final.odb || { echo "FAIL missing input $(ECO3_TOP)/final.odb"; exit 1; }
	test -f $(ECO3_SPARES_USED) || { echo "FAIL missing input $(ECO3_SPARES_USED)"; exit 1; }
	for case in $(SPARE_CASES_ECO3); do \
	  test -s tests/cases/$$case/fail_breezeway_acs.txt \
	    || { echo "FAIL missing input tests/cases/$$case/fail_breezeway_acs.txt"; exit 1; }; \
	  folder=$(SPARE_CHECK_ECO3)/top/$$case; mkdir -p $$folder; rm -f $$folder/breezeway_acs/spares.txt; \
	  if $(call spare_check_eco3,$$folder,SPARE_EDIT=tests/cases/$$case/edit.tcl); then \
	    echo "FAIL the spare check of release 1.3.1's top passes the bad case $$case"; exit 1; fi; \
	  while read -r pattern; do \
	    line=$$(grep -E -m 1 "$$pattern" $$folder/breezeway_acs/spares.txt) \
	      || { echo "FAIL no line of $$folder/breezeway_acs/spares.txt matches $$pattern"; \
	        tail -n 5 $$folder/breezeway_acs.log; exit 1; }; \
	    echo "$$case: $$line"; \
	  done < tests/cases/$$case/fail_breezeway_acs.txt; \
	done
	mkdir -p $(SPARE_CHECK_ECO3)/top
	rm -f $(SPARE_CHECK_ECO3)/top/breezeway_acs/spares.txt
	$(call spare_check_eco3,$(SPARE_CHECK_ECO3)/top) \
	  || { cat $(SPARE_CHECK_ECO3)/top/breezeway_acs/spares.txt 2>/dev/null || tail -n 5 $(SPARE_CHECK_ECO3)/top/breezeway_acs.log; exit 1; }
	cat $(SPARE_CHECK_ECO3)/top/breezeway_acs/spares.txt

# release 1.3.1 hand-off: the top's views from sessions in the change's work folder, the partition's views and
# constraints of release 1.3, and the read-back of release 1.3
HANDOFF_ECO3 := build/handoff_eco3
HANDOFF_CHECK_ECO3 := build/handoff-check_eco3
ECO3_RELEASE := 1.3.1 (metal change)
orfs_eco3_top = $(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(ECO3_TOP) PARTITION_DIR=$(CURDIR)/$(ECO2_acs_channel)
eco3_top_results = $(ECO3_TOP)/results/asap7/$(1)/base

$(eval $(call views_rule,breezeway_acs,$(ECO3_TOP),orfs_eco3_top,eco3_top_results))
$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,breezeway_acs,$(mode),$(HANDOFF_ECO3),$(ECO3_TOP),orfs_eco3_top)))

$(HANDOFF_ECO3)/acs_channel.func.sdc $(HANDOFF_ECO3)/acs_channel.shift.sdc: $(HANDOFF_ECO3)/%: $(HANDOFF_ECO2)/%
	mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_rules,handoff-eco3-views,handoff-check-eco3,$(HANDOFF_ECO3),$(HANDOFF_CHECK_ECO3),$(ECO3_TOP),$(ECO3_TOP_RESULTS),--release "$(ECO3_RELEASE)",$(ECO2_acs_channel),$(call eco2_results,acs_channel)))

# The change puts 12 spares of the top to use, so their outputs drive nets, which no spare does in release 1.3.
# The ties are left out of that count, since every tie drives its group's inputs.
ECO3_SPARES_DRIVING := 12
eco3_spares_driving = $(handoff_cells) $(1)/breezeway_acs.v --master '(?!TIELO).*' --name 'spare_.*' --driving \
	--count $(ECO3_SPARES_DRIVING)

.PHONY: handoff-eco3 handoff-cells-eco3
handoff-eco3: handoff-eco3-views
	$(MAKE) --no-print-directory handoff-cells-eco3

handoff-cells-eco3:
	mkdir -p $(HANDOFF_CHECK_ECO3)
	! $(call eco3_spares_driving,$(HANDOFF_ECO2)) > $(HANDOFF_CHECK_ECO3)/spares_driving_release_1_3.log 2>&1
	grep '^FAIL .*: 0 cells .* with an output on a net, $(ECO3_SPARES_DRIVING) given$$' \
	  $(HANDOFF_CHECK_ECO3)/spares_driving_release_1_3.log
	$(call eco3_spares_driving,$(HANDOFF_ECO3))
	$(handoff_cells) $(HANDOFF_ECO3)/breezeway_acs.v --master '.*' --name 'spare_.*' --count $(ECO3_TOP)/final.def
	$(handoff_cells) $(HANDOFF_ECO3)/acs_channel.v --master '.*' --name 'spare_.*' --count $(ECO2_acs_channel)/final.def
	$(handoff_cells) $(HANDOFF_ECO3)/breezeway_acs.v --master ICGx8DC_ASAP7_75t_L --count 32

# release 1.3.1: CTRL resets to 0x0 and ID reads 0x4143_5302, wired in metal with release 1.3's spares on its
# routed top. The RTL change applies after release 1.1's, to a copy of rtl/ of its own, and the bench is a copy of
# tb/ with the grade's patch and then the release's own.

.PHONY: eco3-rtl eco3-bench

ECO3 := $(FLOW)/breezeway_acs_eco3
ECO3_PATCH := eco/ctrl_reset_zero.patch
ECO3_SOURCES := $(sort $(ECO1_SOURCES) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO3_PATCH)))
ECO3_COPY := $(addprefix $(ECO3)/,$(ECO3_SOURCES))
RTL_breezeway_acs_eco3 := $(addprefix $(ECO3)/,rtl/acs_pkg.sv \
	$(foreach folder,common channel top,$(filter rtl/$(folder)/%.sv,$(ECO3_SOURCES))))

eco3-rtl: $(ECO3_COPY)

$(ECO3)/rtl.inputs: FORCE
	$(call stamp,$(shell find rtl -type f | sort) $(ECO1_PATCH) $(ECO3_PATCH))

$(ECO3_COPY) &: $(ECO3)/rtl.inputs
	rm -rf $(ECO3)/rtl
	cp -R rtl $(ECO3)/rtl
	patch -p1 -d $(ECO3) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO1_PATCH) || { rm -rf $(ECO3)/rtl; exit 1; }
	patch -p1 -d $(ECO3) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO3_PATCH) || { rm -rf $(ECO3)/rtl; exit 1; }

ECO3_BENCH := build/eco3_bench
ECO3_BENCH_PATCH := eco/ctrl_reset_bench.patch
ECO3_BENCH_COPY := $(addprefix $(ECO3_BENCH)/,$(sort $(shell find tb -type f)))

eco3-bench: $(ECO3_BENCH_COPY)

$(ECO3_BENCH)/tb.inputs: FORCE
	$(call stamp,$(shell find tb -type f | sort) $(GRADE_BENCH_PATCH) $(ECO3_BENCH_PATCH))

$(ECO3_BENCH_COPY) &: $(ECO3_BENCH)/tb.inputs
	rm -rf $(ECO3_BENCH)/tb
	cp -R tb $(ECO3_BENCH)/tb
	patch -p1 -d $(ECO3_BENCH) --batch --fuzz=0 --no-backup-if-mismatch < $(GRADE_BENCH_PATCH) \
	  || { rm -rf $(ECO3_BENCH)/tb; exit 1; }
	patch -p1 -d $(ECO3_BENCH) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO3_BENCH_PATCH) \
	  || { rm -rf $(ECO3_BENCH)/tb; exit 1; }

.PHONY: eco3-synth eco3-differences

# the patched copy synthesized with the release's settings, only to compare with
eco3-synth: $(ECO3)/synth.v

$(ECO3)/synth.inputs: $(ECO3_COPY) FORCE
	$(call stamp,$(RTL_breezeway_acs_eco3) $(CONSTRAINTS)/breezeway_acs.func.sdc tools/synth.tcl flow/breezeway_acs/config.mk)

$(ECO3)/synth.v: $(ECO3)/synth.inputs
	$(call synthesize_sources,breezeway_acs,$(ECO3),$(RTL_breezeway_acs_eco3))
	cp $(ECO3)/results/asap7/breezeway_acs/base/1_2_yosys.v $@

# release 1.3's routed top netlist against the patched RTL. The run must find a difference, the points that differ
# are listed for the netlist edit, and the four partitions' enables must be among them.
ECO3_START := $(ECO2_breezeway_acs)

$(ECO3)/start/3_place.v: $(ECO3_START)/final.odb
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s $(abspath $<) $(@D)/3_place.odb
	$(call orfs,breezeway_acs) WORK_HOME=$(CURDIR)/$(ECO3) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=write_netlist RESULTS_DIR=$(abspath $(@D)) > $(@D).log 2>&1 || { tail -n 30 $(@D).log; exit 1; }

eco3-differences: $(ECO3)/differences.txt

$(ECO3)/differences.txt: $(ECO3)/start/3_place.v $(ECO3_COPY)
	$(call list_differences,breezeway_acs,$(ECO3),$(RTL_breezeway_acs_eco3),$<,$(ECO3)/differences,$@)
	for channel in 0 1 2 3; do grep -qx "u_channel$$channel.cfg_enable" $@ \
	  || { echo "FAIL the enable of u_channel$$channel is not among the points that differ"; rm $@; exit 1; }; done
	grep -c . $@

# release 1.3.1's ECO stage on release 1.3's routed top, with release 1.3's spared partitions. Each session reads
# the database that the one before it saved, in the stage's own work folder.
ECO3_RESULTS := $(ECO3)/results/asap7/breezeway_acs/base
ECO3_REPORTS := $(ECO3)/reports/asap7/breezeway_acs/base
ECO3_TOP_LAYER := M4
orfs_eco3 = $(call orfs,breezeway_acs) WORK_HOME=$(CURDIR)/$(ECO3) PARTITION_DIR=$(CURDIR)/$(ECO2_acs_channel)
eco3_session = $(orfs_eco3) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=eco3_$(basename $(notdir $(1))) \
	ECO_TOP_LAYER=$(ECO3_TOP_LAYER) ECO_SDC=$(abspath $(CONSTRAINTS)/breezeway_acs.func.sdc) ECO_INPUT=$(abspath $(2)) ECO_OUTPUT=$(abspath $(3))
ECO3_SCRIPTS := $(sort $(wildcard flow/breezeway_acs_eco3/*))

$(ECO3)/layout.inputs: $(ECO3_START)/final.odb $(ECO2_VIEWS) FORCE
	$(call stamp,$(ECO3_START)/final.odb $(ECO2_VIEWS) $(CONSTRAINTS)/breezeway_acs.func.sdc \
	  $(CONSTRAINTS)/breezeway_acs.shift.sdc $(ECO3_SCRIPTS) flow/spare_cells/routed.tcl)

# The start must be release 1.3's top as it was signed off and handed off, or the layers that the change leaves
# alone would not be release 1.3's masks. Both levels' DEF are checked first against the digests of the layouts of
# release 1.3's release run (runs/r22_release_1_3.rst), which sha256sum wrote into eco/release_1_3_layouts.sha256.
$(ECO3)/changed.odb: $(ECO3)/layout.inputs
	sha256sum --check --strict eco/release_1_3_layouts.sha256
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	$(call eco3_session,flow/breezeway_acs_eco3/change.tcl,$(ECO3_START)/final.odb,$@) > $(ECO3)/change.log 2>&1 \
	  || { tail -n 30 $(ECO3)/change.log; exit 1; }
	grep '^change: .* spares used' $(ECO3_REPORTS)/change.txt

# the edited netlist against the patched RTL, before any routing
.PHONY: eco3-equivalence
eco3-equivalence: $(ECO3)/edited/3_place.v $(ECO3_COPY)
	$(call prove_equivalent_sources,breezeway_acs,$(ECO3),$(RTL_breezeway_acs_eco3),$<,$(ECO3)/edited_equivalence)

$(ECO3)/edited/3_place.v: $(ECO3)/changed.odb
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s $(abspath $<) $(@D)/3_place.odb
	$(orfs_eco3) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  RESULTS_DIR=$(abspath $(@D)) > $(@D).log 2>&1 || { tail -n 30 $(@D).log; exit 1; }

# Nets that only lost pins are pruned back to their remaining pins. The changed nets are routed on M2 to M4 in a
# scratch session in which every other net is held, and both sets of wires are then written into the database.

$(ECO3)/routed.odb: $(ECO3)/changed.odb
	python3 flow/breezeway_acs_eco3/prune.py $(ECO3_RESULTS)/changed.def $(ECO3_RESULTS)/pruned_nets.txt \
	  $(ECO3_TOP_LAYER) $(ECO3_RESULTS)/pruned.def $(ECO3_RESULTS)/pruned_wires.def $(ECO3_RESULTS)/removed_shapes.txt \
	  > $(ECO3)/prune.log || { cat $(ECO3)/prune.log; exit 1; }
	HELD_DEF_INPUT=$(abspath $(ECO3_RESULTS))/pruned.def HELD_NETS=$(abspath $(ECO3_RESULTS))/routed_nets.txt \
	  HELD_DRC=$(abspath $(ECO3_REPORTS))/held_drc.rpt HELD_DEF_OUTPUT=$(abspath $(ECO3_RESULTS))/held_routed.def \
	  HELD_TOP_LAYER=$(ECO3_TOP_LAYER) $(orfs_eco3) run RUN_SCRIPT=$(CURDIR)/flow/breezeway_acs_eco3/held_route.tcl \
	  RUN_LOG_NAME_STEM=eco3_held_route > $(ECO3)/held_route.log 2>&1 || { tail -n 30 $(ECO3)/held_route.log; exit 1; }
	grep -h '^held:' $(ECO3)/held_route.log
	test ! -s $(ECO3_REPORTS)/held_drc.rpt || { head -n 20 $(ECO3_REPORTS)/held_drc.rpt; exit 1; }
	python3 flow/spare_cells/routed_nets.py $(ECO3_RESULTS)/held_routed.def $(ECO3_RESULTS)/routed_nets.txt \
	  $(ECO3_RESULTS)/routed_wires.def
	cat $(ECO3_RESULTS)/routed_wires.def $(ECO3_RESULTS)/pruned_wires.def > $(ECO3_RESULTS)/change_wires.def
	SPARE_WIRES=$(abspath $(ECO3_RESULTS))/change_wires.def \
	  $(call eco3_session,flow/spare_cells/routed.tcl,$<,$@) > $(ECO3)/routed.log 2>&1 \
	  || { tail -n 30 $(ECO3)/routed.log; exit 1; }
	cat $(ECO3_REPORTS)/spares_routed.txt

# changed endpoints and the whole top at both corners, on release 1.3's top and on the change's routed database
$(ECO3)/endpoints_before.txt $(ECO3)/endpoints_after.txt &: $(ECO3)/routed.odb
	$(call eco3_session,flow/breezeway_acs_eco3/endpoints.tcl,$(ECO3_START)/final.odb,$(ECO3)/endpoints_before.txt) \
	  > $(ECO3)/endpoints_before.log 2>&1 || { tail -n 30 $(ECO3)/endpoints_before.log; exit 1; }
	$(call eco3_session,flow/breezeway_acs_eco3/endpoints.tcl,$<,$(ECO3)/endpoints_after.txt) \
	  > $(ECO3)/endpoints_after.log 2>&1 || { tail -n 30 $(ECO3)/endpoints_after.log; exit 1; }
	paste -d '|' $(ECO3)/endpoints_before.txt $(ECO3)/endpoints_after.txt | sed 's/whole top/whole_top/g' \
	  | awk -F '|' '{ split($$1, before, " +"); split($$2, after, " +"); \
	    print before[1], before[2], "setup", before[4], "->", after[4], "ps, hold", before[7], "->", after[7], "ps" }'

# both modes timed on the final database; the change adds no cell, so nothing is repaired
eco3_final = $(call eco_session,breezeway_acs,$(1),final,$(2),) WORK_HOME=$(CURDIR)/$(ECO3) \
	PARTITION_DIR=$(CURDIR)/$(ECO2_acs_channel) RUN_LOG_NAME_STEM=eco3_$(1)_final > $(ECO3)/$(1)_final.log 2>&1 \
	|| { cat $(ECO3_REPORTS)/eco_$(1)_final.txt || tail -n 30 $(ECO3)/$(1)_final.log; exit 1; }
$(ECO3)/timed.odb: $(ECO3)/routed.odb $(ECO3)/endpoints_after.txt
	rm -f $(ECO3_REPORTS)/eco_*_final.txt
	$(call eco3_final,func,$<)
	$(call eco3_final,shift,$<)
	cat $(ECO3_REPORTS)/eco_*_final.txt
	$(call eco3_session,flow/breezeway_acs_eco3/antenna.tcl,$<,) > $(ECO3)/antenna.log 2>&1 \
	  || { cat $(ECO3_REPORTS)/eco3_antenna.txt || tail -n 30 $(ECO3)/antenna.log; exit 1; }
	cat $(ECO3_REPORTS)/eco3_antenna.txt
	cp $< $@

# the report and GDS of the flow, with the fill of release 1.3 as it stands in the database
$(ECO3)/final.gds: $(ECO3)/timed.odb $(ECO2_acs_channel)/final.gds
	cp $< $(ECO3_RESULTS)/5_route.odb
	cp $(call results,breezeway_acs)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc
	$(orfs_eco3) do-finish > $(ECO3)/finish.log 2>&1 || { tail -n 30 $(ECO3)/finish.log; exit 1; }
	$(orfs_eco3) do-gds > $(ECO3)/gds.log 2>&1 || { tail -n 30 $(ECO3)/gds.log; exit 1; }
	cp $(ECO3_RESULTS)/6_final.odb $(ECO3)/final.odb
	cp $(ECO3_RESULTS)/6_final.def $(ECO3)/final.def
	cp $(ECO3_RESULTS)/6_final.gds $@

$(ECO3)/final.def $(ECO3)/final.odb $(ECO3_RESULTS)/6_final.v $(ECO3_RESULTS)/6_final.spef: $(ECO3)/final.gds ;

.PHONY: eco3-layout
eco3-layout: $(ECO3)/final.gds

# the 1.3.1 top with each spare group boxed, and the groups whose spares the change uses boxed in yellow
$(FLOW)/pictures/breezeway_acs_eco3.png: $(ECO3)/final.def scripts/spare_picture.tcl scripts/spare_marks.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $(basename $@))_layout.png \
	  PICTURE_GROUPS=$(abspath $(basename $@)).groups $(orfs_eco3) run RUN_SCRIPT=$(CURDIR)/scripts/spare_picture.tcl \
	  RUN_LOG_NAME_STEM=spare_picture OPENROAD_EXE=$(shell command -v openroad) > $(basename $@).log 2>&1
	python3 scripts/spare_marks.py $(basename $@)_layout.png $(basename $@).groups 0 $@ $(ECO3_RESULTS)/used_spares.txt

# cells and nets that the change altered, from the start and final DEF: no cell may differ, and the nets that
# differ must be those that the edit listed, which a list short of one net must fail first
.PHONY: eco3-changes
eco3-changes: $(ECO3)/final.def
	python3 scripts/eco_changes.py $(ECO3_START)/final.def $< > $(ECO3)/changes.txt
	head -n 2 $(ECO3)/changes.txt
	grep -qx 'cells added 0, removed 0, resized 0, moved 0; fill and decap cells changed 0' $(ECO3)/changes.txt \
	  || { echo "FAIL the change altered cells"; exit 1; }
	awk '/^(new net|rerouted) / { print $$NF }' $(ECO3)/changes.txt | sort > $(ECO3)/changed_nets.txt
	cut -d ' ' -f 1 $(ECO3_RESULTS)/pruned_nets.txt | cat - $(ECO3_RESULTS)/routed_nets.txt | sort -u \
	  > $(ECO3)/listed_nets.txt
	! sed 1d $(ECO3)/listed_nets.txt | diff -q $(ECO3)/changed_nets.txt - > /dev/null
	diff $(ECO3)/changed_nets.txt $(ECO3)/listed_nets.txt || { echo "FAIL the nets that differ are not those of the edit"; exit 1; }
	echo "eco3: $$(wc -l < $(ECO3)/changed_nets.txt) nets differ, all of them listed by the edit"

# release 1.4, in files of their own
include $(sort $(wildcard mk/*.mk))
