# Settings for the tile cases
# A top routing layer of M6, which the tile must leave to the top.

export LOGIC_UTILIZATION_TARGET = 3
export CORE_MARGIN_UM = 0.54
export MACRO_HALO_UM = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SRAM_SPINE_GAP_UM = 2
export TILE_PIN_LAYERS = M5
