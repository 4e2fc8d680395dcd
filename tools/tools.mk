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
