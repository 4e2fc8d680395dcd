# Shift hold repair after detailed routing of the top

# Read both modes again, the shift mode at the fast corner alone
# The repair right after routing runs without the shift mode, because with all four scenes loaded the layout
# tool's routed repair stops with an internal error in its wire estimate. Three scenes work, so this session before
# the fillers repairs shift hold at the fast corner while functional setup stays timed at the slow corner. The reset
# synchronizers' clocks land about 50 ps after the mean arrival that the reset pins' budgets count from.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
set ::scan_en_free 1
set_mode func
source $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

# Repair hold on the extracted wires
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES)]
