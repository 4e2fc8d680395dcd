# Clock tree preparation of the top

# Copy clock gates whose registers spread
source [file join $::env(TOP8_FLOW_DIR) gate_split.tcl]
detailed_placement

# Take the SRAM clock gates off the clock
source [file join $::env(FLOW_DIR) pre_cts.tcl]
