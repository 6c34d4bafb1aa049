# release 1.4: each ring bank's clock gated by its own chip enable, by an ECO on release 1.3's routed spared
# partition, with release 1.3.1's top unchanged. The RTL change applies after release 1.1's and 1.3.1's, to a copy
# of rtl/ of its own, which both levels' designs name.

.PHONY: eco4-rtl

ECO4 := $(FLOW)/acs_channel_eco4
ECO4_PATCH := eco/ring_bank_clock_gating.patch
ECO4_SOURCES := $(sort $(ECO3_SOURCES) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO4_PATCH)))
ECO4_COPY := $(addprefix $(ECO4)/,$(ECO4_SOURCES))
RTL_acs_channel_eco4 := $(addprefix $(ECO4)/,rtl/acs_pkg.sv \
	$(foreach folder,common channel,$(filter rtl/$(folder)/%.sv,$(ECO4_SOURCES))))
RTL_breezeway_acs_eco4 := $(RTL_acs_channel_eco4) $(addprefix $(ECO4)/,$(filter rtl/top/%.sv,$(ECO4_SOURCES)))

eco4-rtl: $(ECO4_COPY)

$(ECO4)/rtl.inputs: FORCE
	$(call stamp,$(shell find rtl -type f | sort) $(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH))

$(ECO4_COPY) &: $(ECO4)/rtl.inputs
	rm -rf $(ECO4)/rtl
	cp -R rtl $(ECO4)/rtl
	for patch in $(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH); do \
	  patch -p1 -d $(ECO4) --batch --fuzz=0 --no-backup-if-mismatch < $$patch || { rm -rf $(ECO4)/rtl; exit 1; }; \
	done

.PHONY: eco4-synth

# the patched partition synthesized with the release's settings: the gate-level bench's first netlist, and the
# synthesis stages that the equivalence runs read
eco4-synth: $(ECO4)/synth.v

$(ECO4)/synth.inputs: $(ECO4_COPY) FORCE
	$(call stamp,$(RTL_acs_channel_eco4) $(CONSTRAINTS)/acs_channel.func.sdc tools/synth.tcl flow/acs_channel/config.mk)

$(ECO4)/synth.v: $(ECO4)/synth.inputs
	$(call synthesize_sources,acs_channel,$(ECO4),$(RTL_acs_channel_eco4))
	cp $(ECO4)/results/asap7/acs_channel/base/1_2_yosys.v $@

# the stage's work folder and results: the final database, DEF, GDS, netlist and extraction, and the abstract and
# timing views that the top takes
ECO4_RESULTS := $(ECO4)/results/asap7/acs_channel/base
ECO4_REPORTS := $(ECO4)/reports/asap7/acs_channel/base
ECO4_VIEWS := $(ECO4)/acs_channel.lef $(foreach corner,slow fast typical,$(ECO4)/acs_channel_$(corner).lib)

# release 1.4's top: release 1.3.1's routed top with release 1.4's partition views, whose own folder holds the GDS
# streamed again and the final report
ECO4_TOP := $(FLOW)/breezeway_acs_eco4
ECO4_TOP_RESULTS := $(ECO4_TOP)/results/asap7/breezeway_acs/base

# Each session of the stage reads the database that the one before it saved, in the stage's own work folder.
ECO4_START := $(ECO2_acs_channel)
ECO4_TOP_LAYER := M5
orfs_eco4 = $(call orfs,acs_channel) WORK_HOME=$(CURDIR)/$(ECO4)
eco4_session = $(orfs_eco4) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=eco4_$(basename $(notdir $(1))) \
	ECO_SDC=$(abspath $(CONSTRAINTS)/acs_channel.func.sdc) ECO_INPUT=$(abspath $(2)) ECO_OUTPUT=$(abspath $(3))
ECO4_SCRIPTS := $(sort $(wildcard flow/acs_channel_eco4/*)) flow/spare_cells/routed_nets.py flow/spare_cells/routed.tcl flow/spare_cells/fill.tcl \
	flow/breezeway_acs_eco1/antenna.tcl flow/common/eco.tcl flow/common/clock_leaves.tcl

# the netlist of a database, written by the flow's script for the placed netlist in a folder where that name stands
# for the database given
define eco4_netlist
rm -rf $(@D)
mkdir -p $(@D)
ln -s $(abspath $(1)) $(@D)/3_place.odb
$(orfs_eco4) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
  RESULTS_DIR=$(abspath $(@D)) > $(@D).log 2>&1 || { tail -n 30 $(@D).log; exit 1; }
endef

.PHONY: eco4-differences eco4-equivalence eco4-layout

# release 1.3's routed partition netlist against the patched RTL. The run must find a difference, the points that
# differ are listed for the netlist edit, and the four banks' clock pins must be among them.
$(ECO4)/start/3_place.v: $(ECO4_START)/final.odb
	$(call eco4_netlist,$<)

eco4-differences: $(ECO4)/differences.txt
ECO4_BANK_CLOCKS := $(foreach bank,0 1 2 3,'u_correlator.u_ring.g_bank[$(bank)].u_bank.u_macro.clk')

$(ECO4)/differences.txt: $(ECO4)/start/3_place.v $(ECO4)/synth.v $(ECO4_COPY)
	$(call list_difference_points,acs_channel,$(ECO4),$(RTL_acs_channel_eco4),$<,$(ECO4)/differences,$@,$(ECO4_BANK_CLOCKS))

$(ECO4)/layout.inputs: $(ECO4_START)/final.odb FORCE
	$(call stamp,$(ECO4_START)/final.odb $(CONSTRAINTS)/acs_channel.func.sdc $(CONSTRAINTS)/acs_channel.shift.sdc \
	  $(ECO4_SCRIPTS))

# The start must be release 1.3's partition as it was signed off and handed off, so its DEF is checked first against
# the digests of release 1.3's release run, with the top's, which eco/release_1_3_layouts.sha256 holds.
$(ECO4)/changed.odb: $(ECO4)/layout.inputs
	sha256sum --check --strict eco/release_1_3_layouts.sha256
	mkdir -p $(ECO4_RESULTS) $(ECO4_REPORTS)
	$(call eco4_session,flow/acs_channel_eco4/gates.tcl,$(ECO4_START)/final.odb,$@) > $(ECO4)/gates.log 2>&1 \
	  || { tail -n 30 $(ECO4)/gates.log; exit 1; }
	grep '^eco4: .* gates added' $(ECO4_REPORTS)/gates.txt

# the edited netlist against the patched RTL, before any routing
eco4-equivalence: $(ECO4)/edited/3_place.v $(ECO4)/synth.v $(ECO4_COPY)
	$(call prove_equivalent_sources,acs_channel,$(ECO4),$(RTL_acs_channel_eco4),$<,$(ECO4)/edited_equivalence)

$(ECO4)/edited/3_place.v: $(ECO4)/changed.odb
	$(call eco4_netlist,$<)

# the touched nets, and the nets whose low wires cross a gate, routed on M2 to M5 in a scratch session in which
# every other net is held, then written into the database
$(ECO4)/routed.odb: $(ECO4)/changed.odb
	HELD_DEF_INPUT=$(abspath $(ECO4_RESULTS))/changed.def HELD_NETS=$(abspath $(ECO4_RESULTS))/routed_nets.txt \
	  HELD_CELLS=$(abspath $(ECO4_RESULTS))/gate_cells.txt HELD_RELEASED=$(abspath $(ECO4_RESULTS))/released_nets.txt \
	  HELD_DRC=$(abspath $(ECO4_REPORTS))/held_drc.rpt HELD_DEF_OUTPUT=$(abspath $(ECO4_RESULTS))/held_routed.def \
	  $(orfs_eco4) run RUN_SCRIPT=$(CURDIR)/flow/acs_channel_eco4/held_route.tcl RUN_LOG_NAME_STEM=eco4_held_route \
	  > $(ECO4)/held_route.log 2>&1 || { tail -n 30 $(ECO4)/held_route.log; exit 1; }
	grep -h '^held:' $(ECO4)/held_route.log
	test ! -s $(ECO4_REPORTS)/held_drc.rpt || { head -n 20 $(ECO4_REPORTS)/held_drc.rpt; exit 1; }
	python3 flow/spare_cells/routed_nets.py $(ECO4_RESULTS)/held_routed.def \
	  $(ECO4_RESULTS)/routed_nets.txt,$(ECO4_RESULTS)/released_nets.txt $(ECO4_RESULTS)/routed_wires.def
	SPARE_WIRES=$(abspath $(ECO4_RESULTS))/routed_wires.def \
	  $(call eco4_session,flow/spare_cells/routed.tcl,$<,$@) > $(ECO4)/routed.log 2>&1 \
	  || { tail -n 30 $(ECO4)/routed.log; exit 1; }
	cat $(ECO4_REPORTS)/spares_routed.txt

# the banks' clock pins, inputs and enables, and the feed nets' other sinks, at SS and FF, on release 1.3's
# partition and on the routed edit
$(ECO4)/figures_before.txt: $(ECO4_START)/final.odb $(ECO4)/layout.inputs
	mkdir -p $(ECO4_RESULTS) $(ECO4_REPORTS)
	$(call eco4_session,flow/acs_channel_eco4/figures.tcl,$<,$@) > $(ECO4)/figures_before.log 2>&1 \
	  || { tail -n 30 $(ECO4)/figures_before.log; exit 1; }

$(ECO4)/figures_after.txt: $(ECO4)/routed.odb
	$(call eco4_session,flow/acs_channel_eco4/figures.tcl,$<,$@) > $(ECO4)/figures_after.log 2>&1 \
	  || { tail -n 30 $(ECO4)/figures_after.log; exit 1; }

# both modes timed on the routed edit without repair, since no measured path needs a hold buffer or an enable repair
eco4_final = $(call eco_session,acs_channel,$(1),final,$(2),) WORK_HOME=$(CURDIR)/$(ECO4) \
	RUN_LOG_NAME_STEM=eco4_$(1)_final > $(ECO4)/$(1)_final.log 2>&1 \
	|| { cat $(ECO4_REPORTS)/eco_$(1)_final.txt || tail -n 30 $(ECO4)/$(1)_final.log; exit 1; }

$(ECO4)/timed.odb: $(ECO4)/routed.odb $(ECO4)/figures_before.txt $(ECO4)/figures_after.txt
	rm -f $(ECO4_REPORTS)/eco_*_final.txt
	$(call eco4_final,func,$<)
	$(call eco4_final,shift,$<)
	cat $(ECO4_REPORTS)/eco_*_final.txt
	cp $< $@

# fill where the gates left none, antennas, the final report and the GDS
$(ECO4)/filled.odb: $(ECO4)/timed.odb
	$(call eco4_session,flow/spare_cells/fill.tcl,$<,$@) > $(ECO4)/fill.log 2>&1 || { tail -n 30 $(ECO4)/fill.log; exit 1; }
	$(call eco4_session,flow/breezeway_acs_eco1/antenna.tcl,$@,$(ECO4)/antenna.odb) > $(ECO4)/antenna.log 2>&1 \
	  || { cat $(ECO4_REPORTS)/eco1_antenna.txt || tail -n 30 $(ECO4)/antenna.log; exit 1; }
	cat $(ECO4_REPORTS)/eco1_antenna.txt

$(ECO4)/final.gds: $(ECO4)/filled.odb
	cp $(ECO4)/antenna.odb $(ECO4_RESULTS)/5_route.odb
	cp $(call results,acs_channel)/5_route.sdc $(ECO4_RESULTS)/5_route.sdc
	$(orfs_eco4) do-finish > $(ECO4)/finish.log 2>&1 || { tail -n 30 $(ECO4)/finish.log; exit 1; }
	$(orfs_eco4) do-gds > $(ECO4)/gds.log 2>&1 || { tail -n 30 $(ECO4)/gds.log; exit 1; }
	cp $(ECO4_RESULTS)/6_final.odb $(ECO4)/final.odb
	cp $(ECO4_RESULTS)/6_final.def $(ECO4)/final.def
	cp $(ECO4_RESULTS)/6_final.gds $@

$(ECO4)/final.def $(ECO4)/final.odb $(ECO4_RESULTS)/6_final.v $(ECO4_RESULTS)/6_final.spef: $(ECO4)/final.gds ;

# the abstract and timing views, one corner a run, which the top's sign-off and flat timing read
$(eval $(call views_rule,acs_channel,$(ECO4),orfs_eco4,eco4_results))
$(filter %.lib,$(ECO4_VIEWS)): $(ECO4)/acs_channel.lef ;
eco4_results = $(ECO4_RESULTS)

eco4-layout: $(ECO4)/final.gds $(ECO4_VIEWS) $(ECO4)/differences.txt
	cat $(ECO4_REPORTS)/gates.txt
	paste -d '\n' $(ECO4)/figures_before.txt $(ECO4)/figures_after.txt

# Release 1.4's top is release 1.3.1's routed top, checked by digest against the DEF of release 1.3.1's release run
# (runs/r24_release_1_3_1.rst), which sha256sum wrote into eco/release_1_3_1_layouts.sha256. Its GDS is streamed
# again from that DEF with release 1.4's partition GDS, since the top's GDS holds the partitions' shapes. A copy of
# the DEF with one wire moved must fail the digest check first.
.PHONY: eco4-top
ECO4_TOP_DIGEST := eco/release_1_3_1_layouts.sha256
orfs_eco4_top = $(call orfs,breezeway_acs) WORK_HOME=$(CURDIR)/$(ECO4_TOP) PARTITION_DIR=$(CURDIR)/$(ECO4)

eco4-top: $(ECO4_TOP)/final.gds

$(ECO4_TOP)/digest_case.txt: $(ECO3)/final.def $(ECO4_TOP_DIGEST)
	mkdir -p $(@D)/digest_case
	sed '0,/+ ROUTED M2 ( \([0-9]*\) /s//+ ROUTED M2 ( 1\1 /' $< > $(@D)/digest_case/final.def
	! cmp -s $< $(@D)/digest_case/final.def
	sed 's|$<|$(@D)/digest_case/final.def|' $(ECO4_TOP_DIGEST) > $(@D)/digest_case/final.sha256
	! sha256sum --check --strict $(@D)/digest_case/final.sha256 > $@ 2>&1
	grep -x '$(@D)/digest_case/final.def: FAILED' $@

$(ECO4_TOP)/final.gds: $(ECO3)/final.def $(ECO4_TOP_DIGEST) $(ECO4)/final.gds $(ECO4_TOP)/digest_case.txt
	sha256sum --check --strict $(ECO4_TOP_DIGEST)
	mkdir -p $(ECO4_TOP_RESULTS) $(ECO4_TOP)/logs/asap7/breezeway_acs/base
	cp $(ECO3)/final.def $(ECO4_TOP_RESULTS)/6_final.def
	$(orfs_eco4_top) do-gds > $(ECO4_TOP)/gds.log 2>&1 || { tail -n 30 $(ECO4_TOP)/gds.log; exit 1; }
	cp $(ECO4_TOP_RESULTS)/6_final.gds $@

# cells and nets that the edit altered, from the start and final DEF: the four gates added and the four buffers
# removed, no cell resized or moved, and every net that differs listed by the edit or the held route, which a list
# short of one of them must fail first
.PHONY: eco4-changes
eco4-changes: $(ECO4)/final.def
	python3 scripts/eco_changes.py $(ECO4_START)/final.def $< > $(ECO4)/changes.txt
	head -n 2 $(ECO4)/changes.txt
	grep -q '^cells added 4, removed 4, resized 0, moved 0;' $(ECO4)/changes.txt || { echo "FAIL the edit altered other cells"; exit 1; }
	grep '^\(added\|removed\) ' $(ECO4)/changes.txt
	awk '/^(new net|rerouted) / { print $$NF }' $(ECO4)/changes.txt | sort > $(ECO4)/changed_nets.txt
	cat $(ECO4_RESULTS)/routed_nets.txt $(ECO4_RESULTS)/released_nets.txt | sort -u > $(ECO4)/listed_nets.txt
	grep -vxF "$$(head -n 1 $(ECO4)/changed_nets.txt)" $(ECO4)/listed_nets.txt > $(ECO4)/short_list.txt
	comm -23 $(ECO4)/changed_nets.txt $(ECO4)/short_list.txt | grep -q . \
	  || { echo "FAIL a list short of one changed net passes"; exit 1; }
	comm -23 $(ECO4)/changed_nets.txt $(ECO4)/listed_nets.txt > $(ECO4)/unlisted_nets.txt
	test ! -s $(ECO4)/unlisted_nets.txt || { echo "FAIL nets differ that the edit did not list:"; cat $(ECO4)/unlisted_nets.txt; exit 1; }
	echo "eco4: $$(wc -l < $(ECO4)/changed_nets.txt) nets differ, all listed by the edit or the held route ($$(wc -l < $(ECO4)/listed_nets.txt) listed)"
