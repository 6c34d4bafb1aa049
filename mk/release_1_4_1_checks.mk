# The own checks of releases 1.4.1 and 1.2.1 on their layouts. The product's are release 1.4's checks pointed at
# release 1.4.1's partition, sign-off folders and RTL copy; the grade's are release 1.2's pointed at release 1.2.1's.
# Each writes under a folder of its own.
ECO5_CHECKS ?= build/eco5_checks
eco5_settings = ECO4_PARTITION=$(ECO5) ECO4_CHECKS=$(ECO5_CHECKS) ECO4_SIGNOFF_acs_channel=build/signoff/acs_channel_eco5 \
	ECO4_SIGNOFF_breezeway_acs=build/signoff/breezeway_acs_eco5 RTL_breezeway_acs_eco4="$(RTL_breezeway_acs_eco5)"

OWN_CHECKS_ECO5 := latency-eco5 vt-mix-eco5 reset-x-eco5 scan-shift-eco5 clock-figures-eco5 gray-spread-eco5 \
	flat-timing-eco5 channel-widths-eco5 exception-proofs-eco5 current-density-eco5 check-acs_channel-eco5 \
	check-breezeway_acs-eco5 spare-check-eco5
.PHONY: own-checks-eco5 $(OWN_CHECKS_ECO5)

own-checks-eco5:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_ECO5)

$(foreach check,$(OWN_CHECKS_ECO5),$(eval $(check): $(eco5_COPY) ; \
	$$(MAKE) --no-print-directory $(subst -eco5,-eco4,$(check)) $$(eco5_settings)))

# the grade's checks that read its routed partition, its RTL or the sign-off's IR analysis. The ECO moves no cell and
# no scan connection, so the floorplan checks and the scan shift of release 1.2's placed databases stand.
GRADE_ECO5_CHECKS ?= build/grade_eco5_checks
grade_eco5_settings = GRADE_CHECKS=$(GRADE_ECO5_CHECKS) GRADE_IR_acs_channel=build/signoff/acs_channel_1250_eco5/ir \
	GRADE_IR_breezeway_acs=build/signoff/breezeway_acs_1250_eco5/ir \
	grade_settings="PARTITION_LAYOUT=$(ECO5_1250) PARTITION_NICKNAME=acs_channel_1250 \
	TOP_LAYOUT=$(FLOW)/breezeway_acs_1250 TOP_NICKNAME=breezeway_acs_1250 CONSTRAINT_SUFFIX=_1250 \
	TIMING=$(GRADE_ECO5_CHECKS)/timing CURRENT=$(GRADE_ECO5_CHECKS)/current_density \
	FLAT_TIMING_CASE=flat_timing_fast_core_1250 IR_acs_channel=build/signoff/acs_channel_1250_eco5/ir \
	IR_breezeway_acs=build/signoff/breezeway_acs_1250_eco5/ir" \
	RTL_breezeway_acs_eco1="$(RTL_breezeway_acs_1250-eco5)"

OWN_CHECKS_1250_ECO5 := $(addsuffix -1250-eco5,latency vt-mix reset-x clock-figures gray-spread flat-timing \
	channel-widths exception-proofs current-density)
.PHONY: own-checks-1250-eco5 $(OWN_CHECKS_1250_ECO5)

own-checks-1250-eco5:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_1250_ECO5)

$(foreach check,$(OWN_CHECKS_1250_ECO5),$(eval $(check): $(1250-eco5_COPY) ; \
	$$(MAKE) --no-print-directory $(subst -eco5,,$(check)) $$(grade_eco5_settings)))

# clock edges and accesses of every ring bank in the workload run, on release 1.4.1's partition netlist
.PHONY: bank-clock-duty-eco5
bank-clock-duty-eco5:
	$(MAKE) --no-print-directory bank-clock-duty ECO4_SIM=build/eco5_sim BANK_CLOCK_NETLIST=$(eco5_RESULTS)/6_final.v

OWN_CHECKS_CURRENT := $(OWN_CHECKS_ECO5) $(OWN_CHECKS_1250_ECO5) bank-clock-duty-eco5 eco4-enable-mutant eco5-bench \
	eco5-netlist-bench
OWN_CHECKS_IR_CURRENT := current-density-eco5 current-density-1250-eco5

# The lane_stop run with each product's partition netlist in every channel of its top's RTL: release 1.4's and
# release 1.2's final partition netlists must fail it, and release 1.4.1's and 1.2.1's must end with BENCH PASS.
.PHONY: eco5-netlist-bench
ECO5_NETLIST_BENCH := build/eco5_sim/netlist_bench
ECO5_NETLIST_TOP_product = $(filter-out $(ECO5)/rtl/channel/%,$(RTL_breezeway_acs_eco5)) \
	$(addprefix $(ECO5)/rtl/models/,fakeram7_128x64.sv fakeregfile_128x64.sv)
ECO5_NETLIST_TOP_grade = $(filter-out $(ECO5_1250)/rtl/channel/%,$(RTL_breezeway_acs_1250-eco5)) \
	$(addprefix $(ECO5_1250)/rtl/models/,fakeram7_128x64.sv fakeregfile_128x64.sv)
ECO5_NETLIST_before_product = $(ECO4_RESULTS)/6_final.v
ECO5_NETLIST_after_product = $(eco5_RESULTS)/6_final.v
ECO5_NETLIST_before_grade = $(call results,acs_channel_1250)/6_final.v
ECO5_NETLIST_after_grade = $(1250-eco5_RESULTS)/6_final.v

# product or grade, then before or after
define eco5_netlist_run
mkdir -p $(ECO5_NETLIST_BENCH)/$(1)_$(2)
printf '%s\n' $(abspath $(SCAN_CELL_MODELS) $(ECO5_NETLIST_TOP_$(1)) $(ECO5_NETLIST_$(2)_$(1)) $(ECO5_BENCH_COPY)) \
  > $(ECO5_NETLIST_BENCH)/$(1)_$(2)/files.f
printf '%s\n' +test=$(ECO5_CASE_$(1))/lane_stop +period_ns=$(ECO5_PERIOD_$(1)) > $(ECO5_NETLIST_BENCH)/$(1)_$(2)/plusargs.txt
$(call simulate_bench,$(ECO5_NETLIST_BENCH)/$(1)_$(2),breezeway_acs_tb) || true
endef

eco5-netlist-bench: $(eco5_COPY) $(1250-eco5_COPY) $(ECO5_BENCH_COPY) $(ECO5_NETLIST_before_product) \
		$(ECO5_NETLIST_after_product) $(ECO5_NETLIST_before_grade) $(ECO5_NETLIST_after_grade) \
		$(ECO5_CASES)/lane_stop/fail.txt | $(SCAN_CELL_MODELS)
	rm -rf $(ECO5_NETLIST_BENCH)
	for netlist in $(filter %.v,$^); do test -s $$netlist || { echo "FAIL missing input $$netlist"; exit 1; }; done
	$(call eco5_netlist_run,product,before)
	grep -m 1 -F -f $(ECO5_CASES)/lane_stop/fail.txt $(ECO5_NETLIST_BENCH)/product_before/sim.log \
	  || { tail -n 30 $(ECO5_NETLIST_BENCH)/product_before/sim.log; exit 1; }
	$(call eco5_netlist_run,grade,before)
	grep -m 1 -F -f $(ECO5_CASES)/lane_stop/fail.txt $(ECO5_NETLIST_BENCH)/grade_before/sim.log \
	  || { tail -n 30 $(ECO5_NETLIST_BENCH)/grade_before/sim.log; exit 1; }
	$(call eco5_netlist_run,product,after)
	$(call eco5_netlist_run,grade,after)
	status=0; for copy in product_after grade_after; do \
	  grep '^BENCH LAST FRAME' $(ECO5_NETLIST_BENCH)/$$copy/sim.log || status=1; \
	  test "$$(tail -n 1 $(ECO5_NETLIST_BENCH)/$$copy/sim.log)" = "BENCH PASS" \
	    || { tail -n 30 $(ECO5_NETLIST_BENCH)/$$copy/sim.log; status=1; }; \
	done; test $$status -eq 0
	echo "eco5-netlist-bench: release 1.4's and 1.2's partition netlists fail lane_stop, release 1.4.1's and 1.2.1's pass it"
