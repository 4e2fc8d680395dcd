# Global route preparation

# Time both modes in the repair on the global routes
source [file join $::env(TOP8_FLOW_DIR) shift_mode.tcl]

# Even the tree on its global routes
# The tree is balanced on the placement's wire estimate, and on its global routes its groups of registers moved by up
# to 20 ps either way against the mean (run r39). A first global route gives the evening the wires that the tree
# will have; the flow then routes again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
source [file join $::env(PROJECT_DIR) tools even_clock_tree.tcl]

# Aim the SRAM clocks again on the global routes
source [file join $::env(TOP8_FLOW_DIR) sram_reaim.tcl]
