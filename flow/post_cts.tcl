# Repair after the clock tree

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
set ::scan_en_free 1
source $::env(FLOW_SDC)

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
