# Tools of the lane tile

# Synthesis
# The base's script serves the tile, with its own run record.
TILE_SYNTHESIZE = $(SYNTH_TOOL) --run-record $(TILE_SYNTH_DIR)/synth.run.json tools/synth.tcl
