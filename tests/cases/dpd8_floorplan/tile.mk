# Settings for the tile cases
# The cases hold the SRAMs and a few cells only, so their logic is nearly empty.

export LOGIC_UTILIZATION_TARGET = 3
export CORE_MARGIN_UM = 0.54
export MACRO_HALO_UM = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export SRAM_SPINE_GAP_UM = 2
export TILE_PIN_LAYERS = M5
