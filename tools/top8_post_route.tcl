# Repair after detailed routing of the top

# Read the functional constraints again against the routed clock tree
# Port budgets count from the register nearest the mean clock arrival, which moves a little once the tree is routed.
# The shift mode stays out of this session: with its scenes loaded the layout tool's routed repair stops with an
# internal error in its wire estimate. Shift hold is repaired at global route and reported after routing.
set ::clock_tree_built 1
set ::scan_en_free 1
source $::env(FLOW_SDC)

# Repair setup and hold on the extracted wires
# Setup keeps ROUTED_SETUP_MARGIN, since the sign-off read the reset's functional bound 5.4 ps worse than this
# repair's extraction did (run r39, try 8: +3.9 ps here, -1.5 ps at sign-off).
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
