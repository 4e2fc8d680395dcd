# Settings for the top cases
# The real target, which the cases miss with their SRAMs alone.

export FLAT_UTILIZATION_TARGET = 62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 8
