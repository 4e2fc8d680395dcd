# Settings for the tile cases
# The cases hold the SRAM pair and a few cells only, so their logic half is nearly empty.

export LOGIC_UTILIZATION_TARGET = 3
export MACRO_HALO_UM = 1.0
export MACRO_CHANNEL_UM = 8.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SRAM_SPINE_GAP_UM = 2
export TILE_PIN_LAYERS = M3 M5
