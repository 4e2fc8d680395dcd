# Settings for the tile cases
# The real target, which the nearly empty logic of the cases misses.

export LOGIC_UTILIZATION_TARGET = 65
export CORE_MARGIN_UM = 0.54
export MACRO_HALO_UM = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export SRAM_SPINE_GAP_UM = 2
export TILE_PIN_LAYERS = M5
