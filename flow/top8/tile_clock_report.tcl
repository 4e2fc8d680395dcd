# Tile clock report

# Report the tiles' registers against the top's at the slow corner
# Each tile's clk pin is a sink of the tree that carries the insertion delay of the tile's timing model, so the
# tile's registers see the pin's arrival plus that delay.
source [file join $::env(TOP8_FLOW_DIR) tile_clock.tcl]
report_tile_clock slow
