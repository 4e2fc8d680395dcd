# Testbench at other parameters

# Run a testbench from a file list in four states with parameters of the top: file list, top, threads, NAME=VALUE list
# This stands apart from tools.mk, whose content the synthesis and floorplan stamps follow.
simulate_top = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(3)$(foreach parameter,$(4), -G $(parameter))
