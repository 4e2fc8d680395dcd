# Free row places for fixed cells

# Use the base's search
# The base's spare cell script sources this file from the flow folder of the layout that it runs in.
source [file join $::env(BASE_FLOW_DIR) site_search.tcl]
