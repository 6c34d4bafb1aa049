GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

PLACE_ROUTE_EXE := $(shell command -v $(LAYPNR))

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis runs inside the flow's make so that it sees the level's libraries and settings
define synthesize
$(call orfs,$(1)) run-yosys YOSYS_EXE=$(GATESYN) RUN_YOSYS_ARGS=$(abspath $(TOOLS_DIR)/synth.tcl) \
	> $(FLOW)/$(1)/synth.log 2>&1 || { tail -n 30 $(FLOW)/$(1)/synth.log; exit 1; }
grep -h 'FLOW-04[0-2]' $(FLOW)/$(1)/synth.log
endef

# the same settings on other sources in a flow folder of their own: level, folder and file list
define synthesize_sources
$(call orfs_sources,$(1),$(2),$(3)) run-yosys YOSYS_EXE=$(GATESYN) RUN_YOSYS_ARGS=$(abspath $(TOOLS_DIR)/synth.tcl) \
	> $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
grep -h 'FLOW-04[0-2]' $(2)/synth.log
endef

# level, netlist and work folder, run in the flow's environment as synthesis is
define prove_equivalent
$(call orfs,$(1)) run-yosys YOSYS_EXE=$(abspath $(TOOLS_DIR)/equivalence.sh) \
	RUN_YOSYS_ARGS="$(abspath $(2)) $(abspath $(3)) $(CLOCK_PORTS_$(1))" \
	> $(3).log 2>&1 || { tail -n 30 $(3).log; exit 1; }
tail -n 1 $(3)/eqcheck.log
endef

# level, flow folder and file list of other sources, then the netlist and the work folder
define prove_equivalent_sources
$(call orfs_sources,$(1),$(2),$(3)) run-yosys YOSYS_EXE=$(abspath $(TOOLS_DIR)/equivalence.sh) \
	RUN_YOSYS_ARGS="$(abspath $(4)) $(abspath $(5)) $(CLOCK_PORTS_$(1))" \
	> $(5).log 2>&1 || { tail -n 30 $(5).log; exit 1; }
tail -n 1 $(5)/eqcheck.log
endef

# the same for a netlist that must differ: only a counterexample passes, since a run without an answer exits 2
define prove_different_sources
status=0; \
$(call orfs_sources,$(1),$(2),$(3)) run-yosys YOSYS_EXE=$(abspath $(TOOLS_DIR)/equivalence.sh) \
	RUN_YOSYS_ARGS="$(abspath $(4)) $(abspath $(5)) $(CLOCK_PORTS_$(1))" > $(5).log 2>&1 || status=$$?; \
test $$status -ne 0 || { echo "$(4) was proved equal"; exit 1; }; \
grep '\[eqcheck\] Verdict: NOT-EQUIVALENT (exit 1)' $(5)/eqcheck.log || { tail -n 30 $(5).log; exit 1; }
endef

# the same, then a second run of that job that reports every failing point, listed one to a line in the file given
define list_differences
$(call prove_different_sources,$(1),$(2),$(3),$(4),$(5))
sed -e "s/^report_json: .*/report_json: 'all.json'/" -e "s/^log_file: .*/log_file: 'all.log'/" $(5)/job.yaml > $(5)/all.yaml
echo 'max_reported_differences: 4096' >> $(5)/all.yaml
status=0; cd $(5) && $(EQCHECK) --config all.yaml > /dev/null 2>&1 || status=$$?; test $$status -eq 1
python3 $(TOOLS_DIR)/differences.py $(5)/all.json > $(6)
endef

# the same listing where the diagnosis may leave points undecided: the count is printed with the list, and the
# points given after the list file must be among those that differ
define list_difference_points
$(call prove_different_sources,$(1),$(2),$(3),$(4),$(5))
sed -e "s/^report_json: .*/report_json: 'all.json'/" -e "s/^log_file: .*/log_file: 'all.log'/" $(5)/job.yaml > $(5)/all.yaml
echo 'max_reported_differences: 4096' >> $(5)/all.yaml
status=0; cd $(5) && $(EQCHECK) --config all.yaml > /dev/null 2>&1 || status=$$?; test $$status -eq 1
python3 $(TOOLS_DIR)/difference_points.py $(5)/all.json $(6) $(7)
endef

.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(EQCHECK) --version
	@$(POPPY) --version

# four-state reset simulation

RESET_X_DIR := build/reset_x
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# the sources are the prerequisites that the Makefile gives reset-x; the kit's models supply the clock gate and test muxes
reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(abspath $^) > $(RESET_X_DIR)/files.f
	$(POPPY) sim -f $(RESET_X_DIR)/files.f $(addprefix -v ,$(KIT_CELL_MODELS)) --top reset_x_tb --timescale 1ns/1ps \
		--threads 4 --seed 1 > $(RESET_X_DIR)/sim.log 2>&1 || { tail -n 30 $(RESET_X_DIR)/sim.log; exit 1; }
	grep '^RESET-X PASS' $(RESET_X_DIR)/sim.log

# the same for a target of other sources: its folder, then cell models beyond the kit's
define simulate_reset_x
mkdir -p $(1)
printf '%s\n' $(abspath $^) > $(1)/files.f
$(POPPY) sim -f $(1)/files.f $(addprefix -v ,$(KIT_CELL_MODELS) $(2)) --top reset_x_tb --timescale 1ns/1ps \
	--threads 4 --seed 1 > $(1)/sim.log 2>&1 || { tail -n 30 $(1)/sim.log; exit 1; }
grep '^RESET-X PASS' $(1)/sim.log
endef

# scan shift simulation of a level, with its file list, chain lengths and log in one folder; the run alone serves a
# case that must fail

scan_shift_run = $(POPPY) sim -f $(1)/files.f -nospecify --top $(2) --timescale 1ns/1ps --threads 4 --seed 1 \
	$$(cat $(1)/chains.args) > $(1)/sim.log 2>&1

define simulate_scan_shift
$(call scan_shift_run,$(1),$(2)) || { tail -n 30 $(1)/sim.log; exit 1; }
grep -E '^(chain|SCAN-SHIFT PASS)' $(1)/sim.log
endef

# a testbench run of a top from files.f and plusargs.txt in its folder, logged to sim.log there. The caller judges
# the log, so a run that must fail can use it alone.
define simulate_bench
$(POPPY) sim -f $(1)/files.f -nospecify --top $(2) --timescale 1ns/1ps --threads 4 --seed 1 \
	$$(cat $(1)/plusargs.txt) > $(1)/sim.log 2>&1
endef

# the same from a two-state random start of a module and the instances below it, drawn from the seed: folder, top,
# module and seed
define simulate_bench_random_start
$(POPPY) sim -f $(1)/files.f -nospecify --top $(2) --timescale 1ns/1ps --threads 4 --seed 1 \
	--two-state=random:$(4) --two-state-module $(3) $$(cat $(1)/plusargs.txt) > $(1)/sim.log 2>&1
endef
