# Repair after detailed routing

# Read the constraints of both modes again against the routed clock tree
# Port budgets count from the register nearest the mean clock arrival, which moves a little once the tree is routed.
source [file join $::env(FLOW_DIR) shift_mode.tcl]

# Repair hold on the extracted wires
# The APB write data missed hold at the fast corner by up to 3 ps after routing, though global routing had left it
# the margin, so hold is repaired once more on the routed wires, in both modes.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES)]
