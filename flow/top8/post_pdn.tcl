# After the power grid

# Take away the blockages over the tiles
set block [ord::get_db_block]
foreach blockage $::tile_pdn_blockages {
    odb::dbObstruction_destroy $blockage
}
puts "post_pdn: [llength $::tile_pdn_blockages] grid blockages over the tiles taken away"

# No strap of the top below M8 over a tile
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_lane_tile"} {
        lappend tiles [$inst getBBox]
    }
}
set over 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ni {M5 M6 M7}} continue
            foreach tile $tiles {
                if {[$box xMin] < [$tile xMax] && [$box xMax] > [$tile xMin] && [$box yMin] < [$tile yMax] && [$box yMax] > [$tile yMin]} {
                    incr over
                    break
                }
            }
        }
    }
}
if {$over} {
    error "post_pdn: $over straps of the top on M5 to M7 cross a tile"
}
puts "post_pdn: no strap of the top on M5 to M7 crosses a tile"
