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

# level, netlist and work folder, run in the flow's environment as synthesis is
define prove_equivalent
$(call orfs,$(1)) run-yosys YOSYS_EXE=$(abspath $(TOOLS_DIR)/equivalence.sh) \
	RUN_YOSYS_ARGS="$(abspath $(2)) $(abspath $(3)) $(CLOCK_PORTS_$(1))" \
	> $(3).log 2>&1 || { tail -n 30 $(3).log; exit 1; }
tail -n 1 $(3)/eqcheck.log
endef

.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(EQCHECK) --version
	@$(POPPY) --version
