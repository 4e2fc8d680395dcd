# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a quarter of each layer for detailed routing, less on M6
# M6 is the only horizontal layer over the SRAMs, and the wires from the SRAM channels to logic beside a pair
# overflowed its derated capacity by a few dozen tracks while it still had free ones.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.15
