# release 1.4's own checks: release 1.4's partition inside release 1.3.1's top, each check writing under a folder of
# its own. The partition that the checks read has a name of its own, apart from ECO4, so that they can be pointed at
# another routed partition (ECO4_PARTITION on the command line) while the layout rules and the patched RTL stay in
# ECO4. Such a run writes into a folder named after that partition, so that no copy made from one partition is taken
# for the other's.
ECO4_PARTITION ?= $(ECO4)
ECO4_PARTITION_RESULTS = $(ECO4_PARTITION)/results/asap7/acs_channel/base
ECO4_CHECKS ?= build/eco4_checks$(if $(filter-out $(ECO4),$(ECO4_PARTITION)),/$(notdir $(ECO4_PARTITION)))
ECO4_SIGNOFF_acs_channel ?= build/signoff/acs_channel_eco4
ECO4_SIGNOFF_breezeway_acs ?= build/signoff/breezeway_acs_eco4
eco4_settings = PARTITION_LAYOUT=$(ECO4_PARTITION) TOP_LAYOUT=$(ECO3_TOP) TIMING=$(ECO4_CHECKS)/timing \
	CURRENT=$(ECO4_CHECKS)/current_density IR_acs_channel=$(ECO4_SIGNOFF_acs_channel)/ir \
	IR_breezeway_acs=$(ECO4_SIGNOFF_breezeway_acs)/ir

OWN_CHECKS_ECO4 := latency-eco4 vt-mix-eco4 reset-x-eco4 scan-shift-eco4 clock-figures-eco4 gray-spread-eco4 \
	flat-timing-eco4 channel-widths-eco4 exception-proofs-eco4 current-density-eco4 check-acs_channel-eco4 \
	check-breezeway_acs-eco4 spare-check-eco4
.PHONY: own-checks-eco4 $(OWN_CHECKS_ECO4) spare-check-eco4-partition

own-checks-eco4:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_ECO4)

$(foreach check,vt-mix gray-spread flat-timing channel-widths exception-proofs, \
	$(eval $(check)-eco4: ; $$(MAKE) --no-print-directory $(check) $$(eco4_settings)))

# the latency on the final netlists, since the gates came into the partition after synthesis
latency-eco4: $(ECO4_PARTITION_RESULTS)/6_final.v $(ECO3_TOP_RESULTS)/6_final.v
	! python3 scripts/check_latency.py tests/cases/latency_extra_stage/acs_channel.v tests/cases/latency_extra_stage/breezeway_acs.v
	python3 scripts/check_latency.py $^

# the bank gates are L cells, which come from the renamed copies of the scan simulation
RESET_X_ECO4 ?= $(ECO4_CHECKS)/reset_x

reset-x-eco4: $(RTL_breezeway_acs_eco4) $(sort $(filter $(ECO4)/rtl/models/%.sv,$(ECO4_COPY))) tests/reset_x/reset_x_tb.sv \
		| $(SCAN)/models/asap7_L.v
	$(call simulate_reset_x,$(RESET_X_ECO4),$(SCAN)/models/asap7_L.v)

# the IR folders exist only after the sign-offs of release 1.4's levels, and each missing file fails here by name
current-density-eco4:
	status=0; for folder in $(ECO4_SIGNOFF_acs_channel)/ir $(ECO4_SIGNOFF_breezeway_acs)/ir; do for net in VDD VSS; do \
	  for file in $$folder/$$net.current.csv $$folder/$$net.tcl $$folder/$$net.log; do \
	    test -s $$file || { echo "FAIL missing $$file, which the sign-off of its level writes"; status=1; }; \
	  done; done; done; exit $$status
	$(MAKE) --no-print-directory current-density $(eco4_settings)

# Release 1.3.1's runs come first, for each memory clock pin's arrival at each level before the gates. Each ring
# bank's clk must then be driven through a clock gate, at the partition and in each of the four copies of the flat
# run, and release 1.3.1's partition must fail that count first.
ECO4_REFERENCE = $(ECO4_CHECKS)/release_1_3_1
ECO4_UNGATED = $(ECO4_CHECKS)/ungated_banks
ring_bank_gates = GATED_PINS='*u_ring.g_bank*u_macro/clk' GATED_COUNT=$(1)

clock-figures-eco4:
	$(MAKE) --no-print-directory clock-figures PARTITION_LAYOUT=$(ECO2_acs_channel) TOP_LAYOUT=$(ECO3_TOP) \
	  TIMING=$(ECO4_REFERENCE)
	! $(call ring_bank_gates,4) $(MAKE) --no-print-directory clock-figures-acs_channel \
	  PARTITION_LAYOUT=$(ECO2_acs_channel) TOP_LAYOUT=$(ECO3_TOP) TIMING=$(ECO4_UNGATED) > $(ECO4_UNGATED).log 2>&1
	grep -F 'FAIL u_correlator.u_ring.g_bank[0].u_bank.u_macro/clk is clocked from core_clk through buffers' $(ECO4_UNGATED).log
	status=0; \
	$(call ring_bank_gates,4) $(MAKE) --no-print-directory clock-figures-acs_channel $(eco4_settings) \
	  CLOCK_REFERENCE_acs_channel=$(ECO4_REFERENCE)/acs_channel/memory_clock_pins.txt || status=1; \
	$(MAKE) --no-print-directory clock-figures-breezeway_acs $(eco4_settings) \
	  CLOCK_REFERENCE_breezeway_acs=$(ECO4_REFERENCE)/breezeway_acs/memory_clock_pins.txt || status=1; \
	$(call ring_bank_gates,16) $(MAKE) --no-print-directory clock-figures-flat $(eco4_settings) \
	  CLOCK_REFERENCE_flat=$(ECO4_REFERENCE)/flat/memory_clock_pins.txt || status=1; \
	exit $$status

# Floorplan checks of both routed databases, the partition's with the release's placement figures beside it. The
# check counts every scan flip-flop outside a chain as a fault, so it reads copies without the spares, as the chain
# trace does. The top is release 1.3.1's.
ECO4_FLOORPLAN = $(ECO4_CHECKS)/floorplan

# level and final database
define without_spares_eco4
$(ECO4_FLOORPLAN)/$(1)_without_spares.def: $(ECO4_FLOORPLAN)/$(1)_without_spares.odb ;
$(ECO4_FLOORPLAN)/$(1)_without_spares.odb: $(2) scripts/without_spares.tcl
	mkdir -p $$(@D)
	SPARE_DB=$$< OUTPUT_DB=$$@ $$(PLACE_ROUTE_EXE) -exit -no_init -threads 1 scripts/without_spares.tcl > $$@.log 2>&1 \
	  || { tail -n 5 $$@.log; exit 1; }
	grep 'spare cells taken out' $$@.log
endef
$(eval $(call without_spares_eco4,acs_channel,$(ECO4_PARTITION)/final.odb))
$(eval $(call without_spares_eco4,breezeway_acs,$(ECO3_TOP)/final.odb))

$(eval $(call floorplan_check_rule,check-acs_channel-eco4,acs_channel,acs_channel,$(ECO4_FLOORPLAN)/acs_channel_without_spares.odb,$(ECO4_FLOORPLAN)/acs_channel,$(call reports,acs_channel)/3_3_utilization.txt))
$(eval $(call floorplan_check_rule,check-breezeway_acs-eco4,breezeway_acs,breezeway_acs,$(ECO4_FLOORPLAN)/breezeway_acs_without_spares.odb,$(ECO4_FLOORPLAN)/breezeway_acs))

# Scan shift through every chain of release 1.3.1's top netlist with release 1.4's partition netlist inside. The
# watchers fail the run unless every lag memory's rclk and wclk and every ring bank's clk rise on each shift edge,
# which the gates pass while scan_en is 1. A top netlist with one rclk cut and a partition netlist with one bank's
# clk cut must fail first. The ECOs keep the chains, so both levels are traced on their copies without spares
# against the release levels' swap and stitch reports.
ECO4_SCAN = $(ECO4_CHECKS)/scan
ECO4_SCAN_FILES = $(SCAN_CELL_MODELS) rtl/models/fakeram7_128x64.sv rtl/models/fakeregfile_128x64.sv \
	tests/scan/scan_flush.sv tests/scan/scan_shift_top_tb.sv tests/scan/lag_memory_clocks.sv tests/scan/ring_bank_clocks.sv
ECO4_SCAN_NETLISTS = $(ECO4_PARTITION_RESULTS)/6_final.v $(ECO3_TOP_RESULTS)/6_final.v

$(ECO4_SCAN)/acs_channel/chains.args: $(ECO4_FLOORPLAN)/acs_channel_without_spares.def tests/scan/trace_chains.tcl
	$(call trace_chains,acs_channel)

$(ECO4_SCAN)/breezeway_acs/chains.args: SCAN_LEFS_breezeway_acs := $(filter-out %/acs_channel.lef,$(SCAN_LEFS_breezeway_acs)) \
	$(ECO4_PARTITION)/acs_channel.lef
$(ECO4_SCAN)/breezeway_acs/chains.args: SCAN_PARTITION_CHAINS_breezeway_acs = PARTITION_CHAINS=$(ECO4_SCAN)/acs_channel/chains.args
$(ECO4_SCAN)/breezeway_acs/chains.args: $(ECO4_FLOORPLAN)/breezeway_acs_without_spares.def tests/scan/trace_chains.tcl \
		$(ECO4_SCAN)/acs_channel/chains.args $(ECO4_PARTITION)/acs_channel.lef
	$(call trace_chains,breezeway_acs)

# the case, and the netlist that its copy replaces
define scan_cut_eco4
rm -rf $(ECO4_SCAN)/$(1)
mkdir -p $(ECO4_SCAN)/$(1)
sed -f tests/cases/scan_$(1)/cut.sed $(2) > $(ECO4_SCAN)/$(1)/$(notdir $(2))
! cmp -s $(2) $(ECO4_SCAN)/$(1)/$(notdir $(2))
printf '%s\n' $(abspath $(ECO4_SCAN_FILES) $(subst $(2),$(ECO4_SCAN)/$(1)/$(notdir $(2)),$(ECO4_SCAN_NETLISTS))) \
	> $(ECO4_SCAN)/$(1)/files.f
cp $(ECO4_SCAN)/breezeway_acs/chains.args $(ECO4_SCAN)/$(1)/
! $(call scan_shift_run,$(ECO4_SCAN)/$(1),scan_shift_top_tb)
grep -F -f tests/cases/scan_$(1)/fail.txt $(ECO4_SCAN)/$(1)/sim.log
endef

scan-shift-eco4: $(ECO4_SCAN_FILES) $(ECO4_SCAN_NETLISTS) $(ECO4_SCAN)/breezeway_acs/chains.args \
		tests/cases/scan_rclk_cut/cut.sed tests/cases/scan_bank_clk_cut/cut.sed
	$(call scan_cut_eco4,rclk_cut,$(ECO3_TOP_RESULTS)/6_final.v)
	$(call scan_cut_eco4,bank_clk_cut,$(ECO4_PARTITION_RESULTS)/6_final.v)
	printf '%s\n' $(abspath $(ECO4_SCAN_FILES) $(ECO4_SCAN_NETLISTS)) > $(ECO4_SCAN)/breezeway_acs/files.f
	$(call simulate_scan_shift,$(ECO4_SCAN)/breezeway_acs,scan_shift_top_tb)
	grep -E '^(lag memory|ring bank) clocks:' $(ECO4_SCAN)/breezeway_acs/sim.log
	test $$(grep -c '^lag memory clocks:' $(ECO4_SCAN)/breezeway_acs/sim.log) -eq 16
	test $$(grep -c '^ring bank clocks:' $(ECO4_SCAN)/breezeway_acs/sim.log) -eq 16

# Release 1.4 uses no spare. The partition's spare check runs on the gated partition after each of release 1.3's
# bad cases, with no list of used spares, so that any spare output on a net fails it. The top's is release 1.3.1's,
# with its list of used spares, run in a folder of this release.
SPARE_CHECK_ECO4 := $(ECO4_CHECKS)/spare_check
spare_check_eco4 = $(call spare_check,acs_channel,$(1),SPARE_DB=$(ECO4_PARTITION)/final.odb $(2))

spare-check-eco4:
	status=0; $(MAKE) --no-print-directory spare-check-eco4-partition || status=1; \
	$(MAKE) --no-print-directory spare-check-eco3-top SPARE_CHECK_ECO3=$(SPARE_CHECK_ECO4) || status=1; exit $$status

spare-check-eco4-partition:
	test -s $(ECO4_PARTITION)/final.odb || { echo "FAIL missing input $(ECO4_PARTITION)/final.odb"; exit 1; }
	for case in $(SPARE_CASES_acs_channel); do \
	  test -s tests/cases/$$case/fail_acs_channel.txt \
	    || { echo "FAIL missing input tests/cases/$$case/fail_acs_channel.txt"; exit 1; }; \
	  folder=$(SPARE_CHECK_ECO4)/partition/$$case; mkdir -p $$folder; rm -f $$folder/acs_channel/spares.txt; \
	  if $(call spare_check_eco4,$$folder,SPARE_EDIT=tests/cases/$$case/edit.tcl); then \
	    echo "FAIL the spare check of release 1.4's partition passes the bad case $$case"; exit 1; fi; \
	  while read -r pattern; do \
	    line=$$(grep -E -m 1 "$$pattern" $$folder/acs_channel/spares.txt) \
	      || { echo "FAIL no line of $$folder/acs_channel/spares.txt matches $$pattern"; \
	        tail -n 5 $$folder/acs_channel.log; exit 1; }; \
	    echo "$$case: $$line"; \
	  done < tests/cases/$$case/fail_acs_channel.txt; \
	done
	mkdir -p $(SPARE_CHECK_ECO4)/partition
	rm -f $(SPARE_CHECK_ECO4)/partition/acs_channel/spares.txt
	$(call spare_check_eco4,$(SPARE_CHECK_ECO4)/partition) \
	  || { cat $(SPARE_CHECK_ECO4)/partition/acs_channel/spares.txt 2>/dev/null \
	    || tail -n 5 $(SPARE_CHECK_ECO4)/partition/acs_channel.log; exit 1; }
	cat $(SPARE_CHECK_ECO4)/partition/acs_channel/spares.txt

# release 1.4 hand-off: the partition's views from its own folder, release 1.3.1's top views with the GDS streamed
# again around the new partition (or the GDS that ECO4_TOP_GDS names), and the constraints of both levels written
# standalone on the final layouts, the top's with the new partition's timing views. The read-back is release
# 1.3.1's, pointed at this release's folders.
ECO4_TOP_GDS ?= $(ECO4_TOP)/final.gds
HANDOFF_ECO4 := build/handoff_eco4
HANDOFF_CHECK_ECO4 := build/handoff-check_eco4
ECO4_RELEASE := 1.4 (ring-bank clock gating)
ECO4_HANDOFF_SDC = $(ECO4_CHECKS)/handoff_sdc
ECO4_SDC_SESSION_acs_channel = $(call orfs,acs_channel)
ECO4_SDC_SESSION_breezeway_acs = $(call orfs,breezeway_acs) PARTITION_DIR=$(CURDIR)/$(ECO4_PARTITION)
ECO4_SDC_RESULTS_acs_channel = $(ECO4_PARTITION_RESULTS)
ECO4_SDC_RESULTS_breezeway_acs = $(ECO3_TOP_RESULTS)
ECO4_SDC_INPUTS_acs_channel = $(ECO4_PARTITION)/final.odb
ECO4_SDC_INPUTS_breezeway_acs = $(ECO3_TOP)/final.odb $(ECO4_PARTITION)/acs_channel.lef

# The session reads the final database and extraction where the flow left them and writes its log and reports
# into the scratch folder, so that the work folders of both levels stay as they are.
define handoff_sdc_eco4
$(ECO4_HANDOFF_SDC)/$(1).$(2).sdc: $(ECO4_SDC_INPUTS_$(1)) $(CONSTRAINTS)/$(1).$(2).sdc scripts/handoff_sdc.tcl
	mkdir -p $(ECO4_HANDOFF_SDC)
	rm -f $(ECO4_HANDOFF_SDC)/$(1)_$(2).txt
	$$(ECO4_SDC_SESSION_$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=$(1)_$(2) \
	  RESULTS_DIR=$$(abspath $$(ECO4_SDC_RESULTS_$(1))) LOG_DIR=$(abspath $(ECO4_HANDOFF_SDC)) \
	  REPORTS_DIR=$(abspath $(ECO4_HANDOFF_SDC)) OBJECTS_DIR=$(abspath $(ECO4_HANDOFF_SDC))/objects \
	  HANDOFF_SDC_SOURCE=$(abspath $(CONSTRAINTS)/$(1).$(2).sdc) HANDOFF_SDC_OUTPUT=$$(abspath $$@) \
	  HANDOFF_SDC_REPORT=$(abspath $(ECO4_HANDOFF_SDC))/$(1)_$(2).txt > $(ECO4_HANDOFF_SDC)/$(1)_$(2).log 2>&1 \
	  || { cat $(ECO4_HANDOFF_SDC)/$(1)_$(2).txt 2>/dev/null || tail -n 20 $(ECO4_HANDOFF_SDC)/$(1)_$(2).log; exit 1; }
	cat $(ECO4_HANDOFF_SDC)/$(1)_$(2).txt
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval $(call handoff_sdc_eco4,$(level),$(mode)))))

.PHONY: handoff-eco4 handoff-check-eco4 handoff-cells-eco4
handoff-eco4: $(ECO4_PARTITION)/acs_channel.lef $(ECO3_TOP)/breezeway_acs.lef $(ECO4_TOP_GDS) \
		$(foreach level,$(LEVELS),$(foreach mode,func shift,$(ECO4_HANDOFF_SDC)/$(level).$(mode).sdc))
	rm -rf $(HANDOFF_ECO4)
	mkdir -p $(HANDOFF_ECO4)
	$(call handoff_views,acs_channel,$(ECO4_PARTITION),$(ECO4_PARTITION_RESULTS),$(HANDOFF_ECO4))
	$(call handoff_views,breezeway_acs,$(ECO3_TOP),$(ECO3_TOP_RESULTS),$(HANDOFF_ECO4))
	cp $(ECO4_TOP_GDS) $(HANDOFF_ECO4)/breezeway_acs.gds
	cp $(ECO4_HANDOFF_SDC)/*.sdc $(HANDOFF_ECO4)/
	python3 scripts/handoff_manifest.py $(HANDOFF_ECO4) --release "$(ECO4_RELEASE)"
	$(MAKE) --no-print-directory handoff-check-eco4
	$(MAKE) --no-print-directory handoff-cells-eco4

handoff-check-eco4:
	$(MAKE) --no-print-directory handoff-check-eco3 HANDOFF_ECO3=$(HANDOFF_ECO4) HANDOFF_CHECK_ECO3=$(HANDOFF_CHECK_ECO4)

# The partition netlist must hold the four ring bank gates, which release 1.3.1's lacks. No spare of the partition
# drives a net, and the top keeps release 1.3.1's spares, twelve of them in use, and its 32 memory clock gates.
ECO4_BANK_GATES = --master ICGx8DC_ASAP7_75t_L --name '.*u_ring.*g_bank.*u_bank_gate.*' --count 4

handoff-cells-eco4:
	mkdir -p $(HANDOFF_CHECK_ECO4)
	! $(handoff_cells) $(HANDOFF_ECO3)/acs_channel.v $(ECO4_BANK_GATES) > $(HANDOFF_CHECK_ECO4)/bank_gates_release_1_3_1.log 2>&1
	grep '^FAIL .*: 0 cells of ICGx8DC_ASAP7_75t_L named .*, 4 given$$' $(HANDOFF_CHECK_ECO4)/bank_gates_release_1_3_1.log
	$(handoff_cells) $(HANDOFF_ECO4)/acs_channel.v $(ECO4_BANK_GATES)
	$(handoff_cells) $(HANDOFF_ECO4)/acs_channel.v --master '.*' --name 'spare_.*' --count $(ECO4_PARTITION)/final.def
	$(handoff_cells) $(HANDOFF_ECO4)/acs_channel.v --master '(?!TIELO).*' --name 'spare_.*' --driving --count 0
	$(call eco3_spares_driving,$(HANDOFF_ECO4))
	$(handoff_cells) $(HANDOFF_ECO4)/breezeway_acs.v --master '.*' --name 'spare_.*' --count $(ECO3_TOP)/final.def
	$(handoff_cells) $(HANDOFF_ECO4)/breezeway_acs.v --master ICGx8DC_ASAP7_75t_L --count 32
