# releases 1.4.1 and 1.2.1: each elastic buffer writes a lane word into its storage on the edge that carries it, by
# one ECO on the routed partitions of both products, release 1.4's at 1.125 GHz and the 1,250 MHz grade's of release
# 1.2. The RTL change applies after each product's patches, to a copy of rtl/ of each stage's own. Each top is its
# release's routed top unchanged, with its GDS streamed again around the new partition.

ECO5_PATCH := eco/elastic_buffer_write.patch
ECO5_PATCH_SOURCES := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO5_PATCH))

ECO5 := $(FLOW)/acs_channel_eco5
ECO5_1250 := $(FLOW)/acs_channel_1250_eco5
ECO5_TOP := $(FLOW)/breezeway_acs_eco5
ECO5_1250_TOP := $(FLOW)/breezeway_acs_1250_eco5

# per stage: the patches before this one and the sources that they touch, the digests that the start and the top
# are checked against, and the top's routed folder
ECO5_BASE_PATCHES_eco5 := $(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH)
ECO5_BASE_PATCHES_1250-eco5 := $(ECO1_PATCH)
ECO5_BASE_SOURCES_eco5 := $(ECO4_SOURCES)
ECO5_BASE_SOURCES_1250-eco5 := $(ECO1_SOURCES)
ECO5_DIGESTS_eco5 := eco/release_1_4_layouts.sha256
ECO5_DIGESTS_1250-eco5 := eco/release_1_2_layouts.sha256
ECO5_TOP_START_eco5 := $(ECO3)
ECO5_TOP_START_1250-eco5 := $(FLOW)/breezeway_acs_1250
ECO5_TOP_DIGESTS_eco5 := eco/release_1_3_1_layouts.sha256
ECO5_TOP_DIGESTS_1250-eco5 := eco/release_1_2_layouts.sha256

ECO5_SCRIPTS := $(sort $(wildcard flow/acs_channel_eco5/*)) flow/acs_channel_eco4/held_route.tcl \
	flow/spare_cells/routed_nets.py flow/spare_cells/routed.tcl flow/spare_cells/fill.tcl \
	flow/breezeway_acs_eco1/antenna.tcl flow/common/eco.tcl

# The stage's rules, for one product: make's name of the stage, its folder, the flow's name of its partition level,
# the start's folder and the top's start folder and flow name. The rules of both products are the same, so that the
# grade gets the edit, route and checks of the product.
define eco5_rules
.PHONY: $(1)-rtl $(1)-synth $(1)-differences $(1)-equivalence $(1)-layout $(1)-changes $(1)-top

$(1)_COPY := $$(addprefix $(2)/,$$(sort $$(ECO5_BASE_SOURCES_$(1)) $$(ECO5_PATCH_SOURCES)))
RTL_acs_channel_$(1) := $$(addprefix $(2)/,rtl/acs_pkg.sv \
	$$(foreach folder,common channel,$$(filter rtl/$$(folder)/%.sv,$$(sort $$(ECO5_BASE_SOURCES_$(1)) $$(ECO5_PATCH_SOURCES)))))
RTL_breezeway_acs_$(1) := $$(RTL_acs_channel_$(1)) $$(addprefix $(2)/,$$(filter rtl/top/%.sv,$$(ECO5_BASE_SOURCES_$(1))))
$(1)_RESULTS := $(2)/results/asap7/$(3)/base
$(1)_REPORTS := $(2)/reports/asap7/$(3)/base
$(1)_VIEWS := $(2)/acs_channel.lef $$(foreach corner,slow fast typical,$(2)/acs_channel_$$(corner).lib)
orfs_$(1) = $$(call orfs,$(3)) WORK_HOME=$$(CURDIR)/$(2)
$(1)_session = $$(orfs_$(1)) run RUN_SCRIPT=$$(CURDIR)/$$(1) RUN_LOG_NAME_STEM=eco5_$$(basename $$(notdir $$(1))) \
	ECO_SDC=$$(abspath $$(CONSTRAINTS)/$(3).func.sdc) ECO_INPUT=$$(abspath $$(2)) ECO_OUTPUT=$$(abspath $$(3))

$(1)-rtl: $$($(1)_COPY)

$(2)/rtl.inputs: FORCE
	$$(call stamp,$$(shell find rtl -type f | sort) $$(ECO5_BASE_PATCHES_$(1)) $$(ECO5_PATCH))

$$($(1)_COPY) &: $(2)/rtl.inputs
	rm -rf $(2)/rtl
	cp -R rtl $(2)/rtl
	for patch in $$(ECO5_BASE_PATCHES_$(1)) $$(ECO5_PATCH); do \
	  patch -p1 -d $(2) --batch --fuzz=0 --no-backup-if-mismatch < $$$$patch || { rm -rf $(2)/rtl; exit 1; }; \
	done

# the patched partition synthesized with its level's settings: the gate-level bench's first netlist, and the
# synthesis stages that the equivalence runs read
$(1)-synth: $(2)/synth.v

$(2)/synth.inputs: $$($(1)_COPY) FORCE
	$$(call stamp,$$(RTL_acs_channel_$(1)) $$(CONSTRAINTS)/$(3).func.sdc tools/synth.tcl flow/$(3)/config.mk)

$(2)/synth.v: $(2)/synth.inputs
	$$(call synthesize_sources,$(3),$(2),$$(RTL_acs_channel_$(1)))
	cp $$($(1)_RESULTS)/1_2_yosys.v $$@

# the netlist of a database, written by the flow's script for the placed netlist in a folder where that name stands
# for the database given
$(2)/start/3_place.v: $(4)/final.odb
	rm -rf $$(@D)
	mkdir -p $$(@D)
	ln -s $$(abspath $$<) $$(@D)/3_place.odb
	$$(orfs_$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  RESULTS_DIR=$$(abspath $$(@D)) > $$(@D).log 2>&1 || { tail -n 30 $$(@D).log; exit 1; }

$(2)/edited/3_place.v: $(2)/changed.odb
	rm -rf $$(@D)
	mkdir -p $$(@D)
	ln -s $$(abspath $$<) $$(@D)/3_place.odb
	$$(orfs_$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  RESULTS_DIR=$$(abspath $$(@D)) > $$(@D).log 2>&1 || { tail -n 30 $$(@D).log; exit 1; }

# The start's routed netlist against the patched RTL must differ, and its twelve word registers, which the patched
# RTL lacks, must be listed without a partner. The edited netlist must then be proved equal before any routing.
$(1)-differences: $(2)/differences.txt

$(2)/differences.txt: $(2)/start/3_place.v $(2)/synth.v $$($(1)_COPY)
	$$(call list_difference_points,$(3),$(2),$$(RTL_acs_channel_$(1)),$$<,$(2)/differences,$$@,$$(ECO5_WORD_REGISTERS))

$(1)-equivalence: $(2)/edited/3_place.v $(2)/synth.v $$($(1)_COPY)
	$$(call prove_equivalent_sources,$(3),$(2),$$(RTL_acs_channel_$(1)),$$<,$(2)/edited_equivalence)

# The start must be its release's partition as it was signed off and handed off, so its DEF is checked first against
# the digests of that release's run.
$(2)/layout.inputs: $(4)/final.odb FORCE
	$$(call stamp,$(4)/final.odb $$(CONSTRAINTS)/$(3).func.sdc $$(CONSTRAINTS)/$(3).shift.sdc $$(ECO5_SCRIPTS))

$(2)/changed.odb: $(2)/layout.inputs
	sha256sum --check --strict $$(ECO5_DIGESTS_$(1))
	mkdir -p $$($(1)_RESULTS) $$($(1)_REPORTS)
	$$(call $(1)_session,flow/acs_channel_eco5/edit.tcl,$(4)/final.odb,$$@) > $(2)/edit.log 2>&1 \
	  || { tail -n 30 $(2)/edit.log; exit 1; }
	grep '^eco5: .* inverters made buffers' $$($(1)_REPORTS)/edit.txt

# the touched nets, and the nets whose low wires cross a changed cell, routed in a scratch session in which every
# other net is held, then written into the database
$(2)/routed.odb: $(2)/changed.odb
	HELD_DEF_INPUT=$$(abspath $$($(1)_RESULTS))/changed.def HELD_NETS=$$(abspath $$($(1)_RESULTS))/routed_nets.txt \
	  HELD_CELLS=$$(abspath $$($(1)_RESULTS))/edited_cells.txt HELD_RELEASED=$$(abspath $$($(1)_RESULTS))/released_nets.txt \
	  HELD_DRC=$$(abspath $$($(1)_REPORTS))/held_drc.rpt HELD_DEF_OUTPUT=$$(abspath $$($(1)_RESULTS))/held_routed.def \
	  $$(orfs_$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/acs_channel_eco4/held_route.tcl RUN_LOG_NAME_STEM=eco5_held_route \
	  > $(2)/held_route.log 2>&1 || { tail -n 30 $(2)/held_route.log; exit 1; }
	grep -h '^held:' $(2)/held_route.log
	test ! -s $$($(1)_REPORTS)/held_drc.rpt || { head -n 20 $$($(1)_REPORTS)/held_drc.rpt; exit 1; }
	python3 flow/spare_cells/routed_nets.py $$($(1)_RESULTS)/held_routed.def \
	  $$($(1)_RESULTS)/routed_nets.txt,$$($(1)_RESULTS)/released_nets.txt $$($(1)_RESULTS)/routed_wires.def
	SPARE_WIRES=$$(abspath $$($(1)_RESULTS))/routed_wires.def \
	  $$(call $(1)_session,flow/spare_cells/routed.tcl,$$<,$$@) > $(2)/routed.log 2>&1 \
	  || { tail -n 30 $(2)/routed.log; exit 1; }
	cat $$($(1)_REPORTS)/spares_routed.txt

# the storage and open-flag inputs of both buffers at SS and FF, on the start and on the routed edit
$(2)/figures_before.txt: $(4)/final.odb $(2)/layout.inputs
	mkdir -p $$($(1)_RESULTS) $$($(1)_REPORTS)
	$$(call $(1)_session,flow/acs_channel_eco5/figures.tcl,$$<,$$@) > $(2)/figures_before.log 2>&1 \
	  || { tail -n 30 $(2)/figures_before.log; exit 1; }

$(2)/figures_after.txt: $(2)/routed.odb
	$$(call $(1)_session,flow/acs_channel_eco5/figures.tcl,$$<,$$@) > $(2)/figures_after.log 2>&1 \
	  || { tail -n 30 $(2)/figures_after.log; exit 1; }

# both modes timed on the routed edit, each repaired only where it misses at a corner
$(2)/timed.odb: $(2)/routed.odb $(2)/figures_before.txt $(2)/figures_after.txt
	rm -f $$($(1)_REPORTS)/eco_*_final.txt $$($(1)_REPORTS)/eco_*_repair.txt
	$$(call eco_session,$(3),func,repair,$$<,$(2)/eco_func.odb) WORK_HOME=$$(CURDIR)/$(2) \
	  RUN_LOG_NAME_STEM=eco5_func_repair > $(2)/func_repair.log 2>&1 || { tail -n 30 $(2)/func_repair.log; exit 1; }
	$$(call eco_session,$(3),shift,repair,$(2)/eco_func.odb,$(2)/eco_shift.odb) WORK_HOME=$$(CURDIR)/$(2) \
	  RUN_LOG_NAME_STEM=eco5_shift_repair > $(2)/shift_repair.log 2>&1 || { tail -n 30 $(2)/shift_repair.log; exit 1; }
	$$(call eco_session,$(3),func,final,$(2)/eco_shift.odb,) WORK_HOME=$$(CURDIR)/$(2) \
	  RUN_LOG_NAME_STEM=eco5_func_final > $(2)/func_final.log 2>&1 \
	  || { cat $$($(1)_REPORTS)/eco_func_final.txt || tail -n 30 $(2)/func_final.log; exit 1; }
	$$(call eco_session,$(3),shift,final,$(2)/eco_shift.odb,) WORK_HOME=$$(CURDIR)/$(2) \
	  RUN_LOG_NAME_STEM=eco5_shift_final > $(2)/shift_final.log 2>&1 \
	  || { cat $$($(1)_REPORTS)/eco_shift_final.txt || tail -n 30 $(2)/shift_final.log; exit 1; }
	cat $$($(1)_REPORTS)/eco_*_repair.txt $$($(1)_REPORTS)/eco_*_final.txt
	cp $(2)/eco_shift.odb $$@

# fill where a repair left none, antennas, the final report and the GDS
$(2)/filled.odb: $(2)/timed.odb
	$$(call $(1)_session,flow/spare_cells/fill.tcl,$$<,$$@) > $(2)/fill.log 2>&1 || { tail -n 30 $(2)/fill.log; exit 1; }
	$$(call $(1)_session,flow/breezeway_acs_eco1/antenna.tcl,$$@,$(2)/antenna.odb) > $(2)/antenna.log 2>&1 \
	  || { cat $$($(1)_REPORTS)/eco1_antenna.txt || tail -n 30 $(2)/antenna.log; exit 1; }
	cat $$($(1)_REPORTS)/eco1_antenna.txt

$(2)/final.gds: $(2)/filled.odb
	cp $(2)/antenna.odb $$($(1)_RESULTS)/5_route.odb
	cp $(4)/results/asap7/$(3)/base/5_route.sdc $$($(1)_RESULTS)/5_route.sdc
	$$(orfs_$(1)) do-finish > $(2)/finish.log 2>&1 || { tail -n 30 $(2)/finish.log; exit 1; }
	$$(orfs_$(1)) do-gds > $(2)/gds.log 2>&1 || { tail -n 30 $(2)/gds.log; exit 1; }
	cp $$($(1)_RESULTS)/6_final.odb $(2)/final.odb
	cp $$($(1)_RESULTS)/6_final.def $(2)/final.def
	cp $$($(1)_RESULTS)/6_final.gds $$@

$(2)/final.def $(2)/final.odb $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef: $(2)/final.gds ;

# the abstract and timing views, one corner a run, which the top's sign-off and flat timing read
$$(eval $$(call views_rule,acs_channel,$(2),orfs_$(1),$(1)_results))
$$(filter %.lib,$$($(1)_VIEWS)): $(2)/acs_channel.lef ;
$(1)_results = $$($(1)_RESULTS)

$(1)-layout: $(2)/final.gds $$($(1)_VIEWS) $(2)/differences.txt
	cat $$($(1)_REPORTS)/edit.txt
	paste -d '\n' $(2)/figures_before.txt $(2)/figures_after.txt

# The cells and nets that the edit altered, from the start and final DEF: twelve inverters made buffers in place and
# no cell added, removed or moved, and every net that differs listed by the edit or the held route, which a list
# short of one of them must fail first.
$(1)-changes: $(2)/final.def
	python3 scripts/eco_changes.py $(4)/final.def $$< > $(2)/changes.txt
	head -n 2 $(2)/changes.txt
	grep -q '^cells added 0, removed 0, resized 12, moved 0;' $(2)/changes.txt \
	  || { echo "FAIL the edit altered other cells"; exit 1; }
	grep '^resized ' $(2)/changes.txt
	awk '/^(new net|rerouted) / { print $$$$NF }' $(2)/changes.txt | sort > $(2)/changed_nets.txt
	cat $$($(1)_RESULTS)/routed_nets.txt $$($(1)_RESULTS)/released_nets.txt | sort -u > $(2)/listed_nets.txt
	grep -vxF "$$$$(head -n 1 $(2)/changed_nets.txt)" $(2)/listed_nets.txt > $(2)/short_list.txt
	comm -23 $(2)/changed_nets.txt $(2)/short_list.txt | grep -q . \
	  || { echo "FAIL a list short of one changed net passes"; exit 1; }
	comm -23 $(2)/changed_nets.txt $(2)/listed_nets.txt > $(2)/unlisted_nets.txt
	test ! -s $(2)/unlisted_nets.txt || { echo "FAIL nets differ that the edit did not list:"; cat $(2)/unlisted_nets.txt; exit 1; }
	echo "$(1): $$$$(wc -l < $(2)/changed_nets.txt) nets differ, all listed by the edit or the held route ($$$$(wc -l < $(2)/listed_nets.txt) listed)"

# The top is its release's routed top, checked by digest against the DEF of that release's run. Its GDS is streamed
# again from that DEF with the new partition GDS, since the top's GDS holds the partitions' shapes. A copy of the
# DEF with one wire moved must fail the digest check first.
$(1)-top: $(5)/final.gds

$(5)/digest_case.txt: $(ECO5_TOP_START_$(1))/final.def $$(ECO5_TOP_DIGESTS_$(1))
	mkdir -p $$(@D)/digest_case
	sed '0,/+ ROUTED M2 ( \([0-9]*\) /s//+ ROUTED M2 ( 1\1 /' $$< > $$(@D)/digest_case/final.def
	! cmp -s $$< $$(@D)/digest_case/final.def
	grep -F ' $$<' $$(ECO5_TOP_DIGESTS_$(1)) | sed 's|$$<|$$(@D)/digest_case/final.def|' > $$(@D)/digest_case/final.sha256
	test -s $$(@D)/digest_case/final.sha256
	! sha256sum --check --strict $$(@D)/digest_case/final.sha256 > $$@ 2>&1
	grep -x '$$(@D)/digest_case/final.def: FAILED' $$@

$(5)/final.gds: $(ECO5_TOP_START_$(1))/final.def $$(ECO5_TOP_DIGESTS_$(1)) $(2)/final.gds $(5)/digest_case.txt
	sha256sum --check --strict $$(ECO5_TOP_DIGESTS_$(1))
	mkdir -p $(5)/results/asap7/$(6)/base $(5)/logs/asap7/$(6)/base
	cp $(ECO5_TOP_START_$(1))/final.def $(5)/results/asap7/$(6)/base/6_final.def
	$$(call orfs,$(6)) WORK_HOME=$$(CURDIR)/$(5) PARTITION_DIR=$$(CURDIR)/$(2) do-gds > $(5)/gds.log 2>&1 \
	  || { tail -n 30 $(5)/gds.log; exit 1; }
	cp $(5)/results/asap7/$(6)/base/6_final.gds $$@
endef

ECO5_WORD_REGISTERS := $(foreach side,even odd,$(foreach bit,0 1 2 3 4 5,'unpartnered:u_$(side)_buffer.input_word[$(bit)]$$_DFF_P_'))

$(eval $(call eco5_rules,eco5,$(ECO5),acs_channel,$(ECO4),$(ECO5_TOP),breezeway_acs))
$(eval $(call eco5_rules,1250-eco5,$(ECO5_1250),acs_channel_1250,$(FLOW)/acs_channel_1250,$(ECO5_1250_TOP),breezeway_acs_1250))

# Release 1.4.1's hand-off is release 1.4's, pointed at the new partition and top GDS, with its read-back.
.PHONY: handoff-eco5 handoff-1250-eco5
handoff-eco5: $(eco5_COPY)
	$(MAKE) --no-print-directory handoff-eco4 ECO4_PARTITION=$(ECO5) ECO4_CHECKS=build/eco5_checks \
	  ECO4_TOP_GDS=$(ECO5_TOP)/final.gds HANDOFF_ECO4=build/handoff_eco5 HANDOFF_CHECK_ECO4=build/handoff-check_eco5 \
	  ECO4_RELEASE="1.4.1 (elastic buffer repair)"

# Release 1.2.1's hand-off: the partition's views and constraints from the new partition, release 1.2's top views and
# constraints, and the top's GDS streamed again, with release 1.2's read-back pointed at this folder.
HANDOFF_1250_ECO5 := build/handoff_1250_eco5
HANDOFF_CHECK_1250_ECO5 := build/handoff-check_1250_eco5
HANDOFF_SDC_1250_ECO5 := build/grade_eco5_checks/handoff_sdc
GRADE_ECO5_RELEASE := 1.2.1 (1,250 MHz grade, elastic buffer repair)

$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,acs_channel,$(mode),$(HANDOFF_SDC_1250_ECO5),$(ECO5_1250),orfs_1250-eco5,_1250)))
$(eval $(call handoff_rules,handoff-1250-eco5-views,handoff-check-1250-eco5,$(HANDOFF_1250_ECO5),$(HANDOFF_CHECK_1250_ECO5),$(FLOW)/breezeway_acs_1250,$(call results,breezeway_acs_1250),--release "$(GRADE_ECO5_RELEASE)",$(ECO5_1250),$(1250-eco5_RESULTS)))

handoff-1250-eco5: $(ECO5_1250)/acs_channel.lef $(ECO5_1250_TOP)/final.gds $(FLOW)/breezeway_acs_1250/breezeway_acs.lef \
		$(foreach mode,func shift,$(HANDOFF_SDC_1250_ECO5)/acs_channel.$(mode).sdc $(HANDOFF_1250)/breezeway_acs.$(mode).sdc)
	rm -rf $(HANDOFF_1250_ECO5)
	mkdir -p $(HANDOFF_1250_ECO5)
	$(call handoff_views,acs_channel,$(ECO5_1250),$(1250-eco5_RESULTS),$(HANDOFF_1250_ECO5))
	$(call handoff_views,breezeway_acs,$(FLOW)/breezeway_acs_1250,$(call results,breezeway_acs_1250),$(HANDOFF_1250_ECO5))
	cp $(ECO5_1250_TOP)/final.gds $(HANDOFF_1250_ECO5)/breezeway_acs.gds
	cp $(HANDOFF_SDC_1250_ECO5)/acs_channel.*.sdc $(HANDOFF_1250)/breezeway_acs.*.sdc $(HANDOFF_1250_ECO5)/
	python3 scripts/handoff_manifest.py $(HANDOFF_1250_ECO5) --release "$(GRADE_ECO5_RELEASE)"
	$(MAKE) --no-print-directory handoff-check-1250-eco5
