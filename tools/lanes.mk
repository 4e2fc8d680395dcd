# Synthesis at a lane count

# Synthesize with the flow's script at a lane count: lane count, folder of the run record
# Each read_rtl call adds its options to those of the calls before it, so one call ahead of the script sets LANES.
synthesize_lanes = $(SYNTH_TOOL) --run-record $(2)/synth.run.json -e "read_rtl -parameter LANES=$(1)" "source tools/synth.tcl"
