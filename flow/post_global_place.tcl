# After global placement

# Stitch the scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# Fix the metal revision ties beside their loads
source $::env(FLOW_DIR)/revision_ties.tcl
