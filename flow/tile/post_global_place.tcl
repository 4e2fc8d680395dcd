# After global placement

# Stitch the scan chain
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
