# Repair after detailed routing of the top

# Read the functional constraints again against the routed clock tree
# Port budgets count from the register nearest the mean clock arrival, which moves a little once the tree is routed.
# The shift mode stays out of this session: with its scenes loaded the layout tool's routed repair stops with an
# internal error in its wire estimate. Shift hold is repaired at global route and reported after routing.
set ::clock_tree_built 1
set ::scan_en_free 1
source $::env(FLOW_SDC)

# Repair hold on the extracted wires
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES)]
