# The elastic buffer's write repair, checked by two bench runs on copies of the RTL before and after it, for release
# 1.4's product and for the 1,250 MHz grade on release 1.1's RTL. Each run must fail on both copies before the repair,
# with the line of its case's fail.txt in the log, and end with BENCH PASS on both copies after it.
.PHONY: eco5-bench

ECO5_BENCH := build/eco5_bench
ECO5_BENCH_PATCH := eco/elastic_buffer_bench.patch
ECO5_CASES := tests/cases/elastic_buffer

# the bench is release 1.3.1's copy with the two runs added
ECO5_BENCH_COPY := $(addprefix $(ECO5_BENCH)/,$(sort $(shell find tb -type f)))

$(ECO5_BENCH)/tb.inputs: FORCE
	$(call stamp,$(shell find tb -type f | sort) $(GRADE_BENCH_PATCH) $(ECO3_BENCH_PATCH) $(ECO5_BENCH_PATCH))

$(ECO5_BENCH_COPY) &: $(ECO5_BENCH)/tb.inputs
	rm -rf $(ECO5_BENCH)/tb
	cp -R tb $(ECO5_BENCH)/tb
	for patch in $(GRADE_BENCH_PATCH) $(ECO3_BENCH_PATCH) $(ECO5_BENCH_PATCH); do \
	  patch -p1 -d $(ECO5_BENCH) --batch --fuzz=0 --no-backup-if-mismatch < $$patch || { rm -rf $(ECO5_BENCH)/tb; exit 1; }; \
	done

# patches of each RTL copy, in order
ECO5_PATCHES_product_before := $(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH)
ECO5_PATCHES_product_after := $(ECO5_PATCHES_product_before) $(ECO5_PATCH)
ECO5_PATCHES_grade_before := $(ECO1_PATCH)
ECO5_PATCHES_grade_after := $(ECO1_PATCH) $(ECO5_PATCH)

# case folder, core clock period and sources of each design, the last by copy
ECO5_CASE_product := elastic_buffer
ECO5_CASE_grade := elastic_buffer/grade_1250
ECO5_PERIOD_product := 0.88889
ECO5_PERIOD_grade := 0.8
ECO5_SOURCES_product = $(patsubst $(ECO4)/%,$(ECO5_BENCH)/$(1)/%,$(RTL_breezeway_acs_eco4) $(ECO4_SIM_MACROS))
ECO5_SOURCES_grade = $(patsubst $(ECO1)/%,$(ECO5_BENCH)/$(1)/%,$(RTL_breezeway_acs_eco1) \
	$(addprefix $(ECO1)/rtl/models/,fakeram7_128x64.sv fakeregfile_128x64.sv))

# Not every start state fails before the repair (seed 5 does not), and each of these does.
ECO5_SHIFT_SEEDS := 1 2 3 4

eco5_design = $(firstword $(subst _, ,$(1)))

define eco5_copy
rm -rf $(ECO5_BENCH)/$(1)
mkdir -p $(ECO5_BENCH)/$(1)
cp -R rtl $(ECO5_BENCH)/$(1)/rtl
for patch in $(ECO5_PATCHES_$(1)); do \
  patch -p1 -d $(ECO5_BENCH)/$(1) --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
done

endef

# copy, run folder and case name, in the files that the simulator's functions in tools/ read
define eco5_files
mkdir -p $(ECO5_BENCH)/$(1)/$(2)
printf '%s\n' $(abspath $(SCAN_CELL_MODELS) $(call ECO5_SOURCES_$(call eco5_design,$(1)),$(1)) $(ECO5_BENCH_COPY)) \
  > $(ECO5_BENCH)/$(1)/$(2)/files.f
printf '%s\n' +test=$(ECO5_CASE_$(call eco5_design,$(1)))/$(3) +period_ns=$(ECO5_PERIOD_$(call eco5_design,$(1))) \
  > $(ECO5_BENCH)/$(1)/$(2)/plusargs.txt
endef

eco5_log_tail = { tail -n 30 $(1)/sim.log; exit 1; }

# The bench fails the lane_stop run itself and ends the simulation normally, so its exit status is not judged
# before the repair. Only the line of fail.txt, which the bench prints at its bound, counts there.
define eco5_lane_stop_before
$(call eco5_files,$(1),lane_stop,lane_stop)
$(call simulate_bench,$(ECO5_BENCH)/$(1)/lane_stop,breezeway_acs_tb) || true
grep -m 1 -F -f $(ECO5_CASES)/lane_stop/fail.txt $(ECO5_BENCH)/$(1)/lane_stop/sim.log \
  || $(call eco5_log_tail,$(ECO5_BENCH)/$(1)/lane_stop)
! grep -q -x 'BENCH PASS' $(ECO5_BENCH)/$(1)/lane_stop/sim.log

endef

define eco5_lane_stop_after
$(call eco5_files,$(1),lane_stop,lane_stop)
$(call simulate_bench,$(ECO5_BENCH)/$(1)/lane_stop,breezeway_acs_tb) || $(call eco5_log_tail,$(ECO5_BENCH)/$(1)/lane_stop)
grep '^BENCH LAST FRAME' $(ECO5_BENCH)/$(1)/lane_stop/sim.log || $(call eco5_log_tail,$(ECO5_BENCH)/$(1)/lane_stop)
test "$$(tail -n 1 $(ECO5_BENCH)/$(1)/lane_stop/sim.log)" = "BENCH PASS" \
  || $(call eco5_log_tail,$(ECO5_BENCH)/$(1)/lane_stop)

endef

# copy and seed; an assertion that fails makes the simulator exit 1
define eco5_shift_before
$(call eco5_files,$(1),shift_$(2),shift_idle_lanes)
! $(call simulate_bench_random_start,$(ECO5_BENCH)/$(1)/shift_$(2),breezeway_acs_tb,breezeway_acs,$(2))
grep -m 1 -F -f $(ECO5_CASES)/shift_idle_lanes/fail.txt $(ECO5_BENCH)/$(1)/shift_$(2)/sim.log \
  || $(call eco5_log_tail,$(ECO5_BENCH)/$(1)/shift_$(2))

endef

define eco5_shift_after
$(call eco5_files,$(1),shift_$(2),shift_idle_lanes)
$(call simulate_bench_random_start,$(ECO5_BENCH)/$(1)/shift_$(2),breezeway_acs_tb,breezeway_acs,$(2)) \
  || $(call eco5_log_tail,$(ECO5_BENCH)/$(1)/shift_$(2))
test "$$(tail -n 1 $(ECO5_BENCH)/$(1)/shift_$(2)/sim.log)" = "BENCH PASS" \
  || $(call eco5_log_tail,$(ECO5_BENCH)/$(1)/shift_$(2))

endef

eco5-bench: $(ECO5_BENCH_COPY) $(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) \
		$(ECO5_CASES)/lane_stop/fail.txt $(ECO5_CASES)/shift_idle_lanes/fail.txt | $(SCAN_CELL_MODELS)
	$(foreach copy,product_before product_after grade_before grade_after,$(call eco5_copy,$(copy)))

	$(foreach copy,product_before grade_before,$(call eco5_lane_stop_before,$(copy)))
	$(foreach copy,product_before grade_before,$(foreach seed,$(ECO5_SHIFT_SEEDS),\
	  $(call eco5_shift_before,$(copy),$(seed))))
	$(foreach copy,product_after grade_after,$(call eco5_lane_stop_after,$(copy)))
	$(foreach copy,product_after grade_after,$(foreach seed,$(ECO5_SHIFT_SEEDS),\
	  $(call eco5_shift_after,$(copy),$(seed))))
	echo "eco5-bench: lane_stop and shift_idle_lanes (seeds $(ECO5_SHIFT_SEEDS)) fail on the product and the grade" \
	  "before the repair, and end with BENCH PASS on both after it"

# Core cycles from the later lane's last edge to the channel's status_block_end pulse, and from that pulse to the
# header of the block's frame at the readout, in the lane_stop run on both repaired copies. A harness bound into the
# bench probes the design, which the bench itself may not. The figures are a measurement and bound nothing.
.PHONY: eco5-block-end-timing

ECO5_TIMING := $(ECO5_BENCH)/timing
ECO5_TIMING_CASE_product := lane_stop
ECO5_TIMING_CASE_grade := grade_1250/lane_stop

# delays of the channel's even and odd lanes in words, and the seed of the lane clock phases
ECO5_TIMING_RUNS := 12_0_21 9_0_22 5_0_23 2_0_24 0_0_25 0_3_26 0_7_27 0_12_28 11_0_29 0_11_30

# copy, then the delays and seed of the run
define eco5_timing_run
mkdir -p $(ECO5_TIMING)/$(1)/$(2)_$(3)
printf '%s\n' $(abspath $(SCAN_CELL_MODELS) $(call ECO5_SOURCES_$(call eco5_design,$(1)),$(1)) $(ECO5_BENCH_COPY) \
  tests/elastic_buffer/block_end_timing.sv) > $(ECO5_TIMING)/$(1)/$(2)_$(3)/files.f
printf '%s\n' +test=../../$(ECO5_TIMING)/cases/$(2)_$(3)/$(ECO5_TIMING_CASE_$(call eco5_design,$(1))) +seed=$(4) \
  +period_ns=$(ECO5_PERIOD_$(call eco5_design,$(1))) > $(ECO5_TIMING)/$(1)/$(2)_$(3)/plusargs.txt
$(call simulate_bench,$(ECO5_TIMING)/$(1)/$(2)_$(3),breezeway_acs_tb) || $(call eco5_log_tail,$(ECO5_TIMING)/$(1)/$(2)_$(3))
grep -q -x 'BENCH PASS' $(ECO5_TIMING)/$(1)/$(2)_$(3)/sim.log || $(call eco5_log_tail,$(ECO5_TIMING)/$(1)/$(2)_$(3))
sed -n 's/^block end timing: seed [0-9]*, \([0-9]*\) core cycles .*, \([0-9]*\) to the header$$/$(2) $(3) $(4) \1 \2/p' \
  $(ECO5_TIMING)/$(1)/$(2)_$(3)/sim.log | grep . >> $(ECO5_TIMING)/$(1).txt

endef

eco5_field = $(word $(1),$(subst _, ,$(2)))
eco5_timing_runs = $(foreach run,$(ECO5_TIMING_RUNS),\
	$(call eco5_timing_run,$(1),$(call eco5_field,1,$(run)),$(call eco5_field,2,$(run)),$(call eco5_field,3,$(run))))

eco5-block-end-timing: eco5-bench tests/gen_elastic_buffer_cases.py tests/elastic_buffer/block_end_timing.sv
	rm -rf $(ECO5_TIMING)
	for run in $(ECO5_TIMING_RUNS); do \
	  set -- $$(echo $$run | tr _ ' '); \
	  python3 tests/gen_elastic_buffer_cases.py --delays $$1 $$2 --out $(ECO5_TIMING)/cases/$$1_$$2 > /dev/null; \
	done
	$(call eco5_timing_runs,product_after)
	$(call eco5_timing_runs,grade_after)
	for copy in product_after grade_after; do \
	  test "$$(wc -l < $(ECO5_TIMING)/$$copy.txt)" -eq $(words $(ECO5_TIMING_RUNS)) || { echo "FAIL $$copy: runs not measured"; exit 1; }; \
	  awk -v copy=$$copy 'NR == 1 || $$4 < low1 { low1 = $$4 } NR == 1 || $$4 > high1 { high1 = $$4 } \
	    NR == 1 || $$5 < low2 { low2 = $$5 } NR == 1 || $$5 > high2 { high2 = $$5 } \
	    END { printf "%s: %d to %d core cycles from the last lane edge to status_block_end, %d to %d to the header, %d runs\n", \
	      copy, low1, high1, low2, high2, NR }' $(ECO5_TIMING)/$$copy.txt; \
	done
