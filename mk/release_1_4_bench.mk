# release 1.4's simulation checks on its patched RTL copy, with release 1.3.1's patched bench and cases

ECO4_SIM ?= build/eco4_sim

# sign-off appends the core clock period to every run
ECO4_SIM_PERIOD := +period_ns=0.88889
ECO4_SIM_MACROS := $(addprefix $(ECO4)/rtl/models/,fakeram7_128x64.sv fakeregfile_128x64.sv)

# a run folder with its sources and plusargs, in the files that simulate_bench in tools/ reads
define eco4_sim_files
mkdir -p $(1)
printf '%s\n' $(abspath $(2)) > $(1)/files.f
printf '%s\n' $(3) $(ECO4_SIM_PERIOD) > $(1)/plusargs.txt
endef

# Each mutant of the ring buffer runs on its own copy of the patched RTL and must fail on the assertion that its case
# names. The sign-off's mutants run without assertions, so these kills are shown here, on the shortest case that
# writes and reads the banks. A chip enable held high keeps bank_clock_enabled true, so only bank_access_named sees it.
.PHONY: eco4-enable-mutant

ENABLE_MUTANT := $(ECO4_SIM)/enable_mutant
ENABLE_MUTANT_RUN := +test=release_1_3_1/invalid
ENABLE_MUTANT_CASES := $(addprefix tests/cases/,ring_bank_enable_high/enable_high.patch ring_bank_enable_high/fail.txt \
	ring_bank_chip_enable_high/chip_enable_high.patch ring_bank_chip_enable_high/fail.txt)
enable_mutant_sources = $(SCAN_CELL_MODELS) $(patsubst $(ECO4)/%,$(1)/%,$(RTL_breezeway_acs_eco4) $(ECO4_SIM_MACROS)) \
	$(ECO3_BENCH_COPY)

# case and patch, in a folder named for the case. The mutants fail in almost every cycle, so their logs are packed.
define enable_mutant_run
mkdir -p $(ENABLE_MUTANT)/$(1)
cp -R $(ECO4)/rtl $(ENABLE_MUTANT)/$(1)/rtl
patch -p1 -d $(ENABLE_MUTANT)/$(1) --batch --fuzz=0 --no-backup-if-mismatch < tests/cases/$(1)/$(2)
$(call eco4_sim_files,$(ENABLE_MUTANT)/$(1),$(call enable_mutant_sources,$(ENABLE_MUTANT)/$(1)),$(ENABLE_MUTANT_RUN))
! $(call simulate_bench,$(ENABLE_MUTANT)/$(1),breezeway_acs_tb)
grep -m 1 -F -f tests/cases/$(1)/fail.txt $(ENABLE_MUTANT)/$(1)/sim.log \
  || { tail -n 30 $(ENABLE_MUTANT)/$(1)/sim.log; gzip -1 $(ENABLE_MUTANT)/$(1)/sim.log; exit 1; }
gzip -1 $(ENABLE_MUTANT)/$(1)/sim.log
endef

eco4-enable-mutant: $(ECO4_COPY) $(ECO3_BENCH_COPY) $(ENABLE_MUTANT_CASES) | $(SCAN_CELL_MODELS)
	rm -rf $(ENABLE_MUTANT)
	$(call enable_mutant_run,ring_bank_enable_high,enable_high.patch)

	$(call enable_mutant_run,ring_bank_chip_enable_high,chip_enable_high.patch)

	$(call eco4_sim_files,$(ENABLE_MUTANT)/clean,$(call enable_mutant_sources,$(ECO4)),$(ENABLE_MUTANT_RUN))
	$(call simulate_bench,$(ENABLE_MUTANT)/clean,breezeway_acs_tb) || { tail -n 30 $(ENABLE_MUTANT)/clean/sim.log; exit 1; }
	test "$$(tail -n 1 $(ENABLE_MUTANT)/clean/sim.log)" = "BENCH PASS" || { tail -n 30 $(ENABLE_MUTANT)/clean/sim.log; exit 1; }
	echo "eco4-enable-mutant: the gate enable held high fails bank_clock_enabled, the chip enable held high fails" \
	  "bank_access_named, the patched RTL ends with BENCH PASS"

# Clock edges and accesses of every ring bank in the workload run, and the bank accesses a cycle of each channel, on
# the top's RTL with the partition netlist in each channel. Release 1.3's partition, whose banks are not gated, must
# fail first, and so must a copy of release 1.4's log in which one bank is accessed in every cycle.
.PHONY: bank-clock-duty

BANK_CLOCK_DUTY := $(ECO4_SIM)/bank_clock_duty
BANK_CLOCK_NETLIST ?= $(ECO4_RESULTS)/6_final.v
BANK_CLOCK_UNGATED := $(call eco2_results,acs_channel)/6_final.v
BANK_CLOCK_OVER := tests/cases/bank_clock_over_schedule
BANK_CLOCK_RUN := +test=release_1_3_1/workload
bank_clock_sources = $(SCAN_CELL_MODELS) $(filter-out $(ECO4)/rtl/channel/%,$(RTL_breezeway_acs_eco4)) $(ECO4_SIM_MACROS) \
	$(1) tests/bank_clock/bank_clock_count.sv $(ECO3_BENCH_COPY)

define bank_clock_run
$(call eco4_sim_files,$(1),$(call bank_clock_sources,$(2)),$(BANK_CLOCK_RUN))
$(call simulate_bench,$(1),breezeway_acs_tb) || { tail -n 30 $(1)/sim.log; exit 1; }
endef

# release 1.3's database is read as it stands and never remade from here
bank-clock-duty: $(BANK_CLOCK_NETLIST) $(ECO4_COPY) $(ECO3_BENCH_COPY) tests/bank_clock/bank_clock_count.sv \
		scripts/bank_clock_duty.py tests/cases/bank_clock_ungated/fail.txt $(BANK_CLOCK_OVER)/over_schedule.sed \
		$(BANK_CLOCK_OVER)/fail.txt | $(SCAN_CELL_MODELS)
	test -s $(BANK_CLOCK_UNGATED) || { echo "FAIL missing input $(BANK_CLOCK_UNGATED)"; exit 1; }
	rm -rf $(BANK_CLOCK_DUTY)
	$(call bank_clock_run,$(BANK_CLOCK_DUTY)/release_1_3,$(BANK_CLOCK_UNGATED))
	! python3 scripts/bank_clock_duty.py $(BANK_CLOCK_DUTY)/release_1_3/sim.log > $(BANK_CLOCK_DUTY)/release_1_3/duty.txt
	grep -x -F -f tests/cases/bank_clock_ungated/fail.txt $(BANK_CLOCK_DUTY)/release_1_3/duty.txt \
	  || { cat $(BANK_CLOCK_DUTY)/release_1_3/duty.txt; exit 1; }

	$(call bank_clock_run,$(BANK_CLOCK_DUTY)/release_1_4,$(BANK_CLOCK_NETLIST))
	mkdir -p $(BANK_CLOCK_DUTY)/over_schedule
	sed -f $(BANK_CLOCK_OVER)/over_schedule.sed $(BANK_CLOCK_DUTY)/release_1_4/sim.log > $(BANK_CLOCK_DUTY)/over_schedule/sim.log
	! python3 scripts/bank_clock_duty.py $(BANK_CLOCK_DUTY)/over_schedule/sim.log > $(BANK_CLOCK_DUTY)/over_schedule/duty.txt
	grep -x -F -f $(BANK_CLOCK_OVER)/fail.txt $(BANK_CLOCK_DUTY)/over_schedule/duty.txt \
	  || { cat $(BANK_CLOCK_DUTY)/over_schedule/duty.txt; exit 1; }

	python3 scripts/bank_clock_duty.py $(BANK_CLOCK_DUTY)/release_1_4/sim.log | tee $(BANK_CLOCK_DUTY)/release_1_4/duty.txt
