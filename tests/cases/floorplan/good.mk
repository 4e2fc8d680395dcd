# Settings for the floorplan check cases
# The cases hold SRAMs and a few small cells only, so their utilization target is that of the SRAMs alone.

export CORE_UTILIZATION_TARGET = 42
export MACRO_HALO_UM = 1.0
export NARROW_ROW_UM = 14.0
export SOUTH_PIN_GAP_UM = 40.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 8
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 25
