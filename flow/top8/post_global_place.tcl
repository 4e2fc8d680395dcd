# After global placement

# Stitch the scan chains through the top and the tiles
source $::env(TOP8_FLOW_DIR)/scan_stitch.tcl

# Fix the metal revision ties beside their loads
source $::env(TOP8_FLOW_DIR)/revision_ties.tcl

# Place the core reset synchronizer beside rst_n
source $::env(TOP8_FLOW_DIR)/reset_place.tcl
