# Global route preparation

# Time both modes in the repair on the global routes
source [file join $::env(TOP8_FLOW_DIR) shift_mode.tcl]
