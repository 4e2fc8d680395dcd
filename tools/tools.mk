# Tools of the flow

# Place and route
export OPENROAD_EXE := $(shell command -v laypnr)

# Synthesis
# The script reads its inputs from the environment that the synthesis rule exports.
SYNTH_TOOL := $(shell command -v gatesyn)
SYNTHESIZE = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl
export SYNTH_EFFORT ?= medium

# Check the tools
.PHONY: check-tools
check-tools:
	@test -x "$(OPENROAD_EXE)" || { echo "tools: the place and route tool is not installed"; exit 1; }
	@test -x "$(SYNTH_TOOL)" || { echo "tools: the synthesis tool is not installed"; exit 1; }
	@test -x "$(SIM_TOOL)" || { echo "tools: the simulator is not installed"; exit 1; }
	@command -v eqcheck > /dev/null || { echo "tools: the equivalence checker is not installed"; exit 1; }

# Simulation
# Run a testbench from a file list in four states: file list, top, threads.
SIM_TOOL := $(shell command -v poppy)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(3)

# Run a testbench on a gate netlist with untimed cell models: file list, top, threads
simulate_netlist = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(3) -nospecify

# Elaboration
# Synthesize a file list at one parameter value: file list, top, parameter, libraries, netlist.
elaborate = $(SYNTH_TOOL) --top $(2) -G $(3) $(foreach lib,$(4),--lib $(lib)) --threads $(NUM_CORES) -o $(5) -f $(1)
