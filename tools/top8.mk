# Tools of the eight-lane top

# Synthesis
# The base's script serves the top, with its own run record.
TOP8_SYNTHESIZE = $(SYNTH_TOOL) --run-record $(TOP8_SYNTH_DIR)/synth.run.json tools/synth.tcl

# Synthesis effort
# The top is synthesized for 833.333 ps with no ECO to follow, and its run takes seconds, so it gets the high effort.
TOP8_SYNTH_EFFORT := high

