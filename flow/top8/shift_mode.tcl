# Functional and shift modes

# Read the functional constraints as their own mode
# The first mode that is named takes the place of the default one and loses its constraints, so they are read again.
set ::clock_tree_built 1
set ::scan_en_free 1
set_mode func
source $::env(FLOW_SDC)

# Add the shift constraints and their corners
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
puts "shift_mode: modes [lmap mode [get_modes] {get_name $mode}], scenes [lmap scene [get_scenes] {get_name $scene}]"
