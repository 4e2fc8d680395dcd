# Settings for the top cases
# The cases hold the SRAMs and a few cells only, so the target counts the SRAMs of both levels alone: 27,387 um2
# over the core of 80,326 um2.

export FLAT_UTILIZATION_TARGET = 34
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 8
