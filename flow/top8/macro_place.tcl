# Tile and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO_UM)
set narrow $::env(NARROW_ROW_UM)

# Find the tiles and SRAMs by master and instance path
# Names may carry escaped brackets and either hierarchy separator.
set sep {[./]}
set idx {\\?\[(\d+)\\?\]}
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$master eq "dpd_lane_tile" && [regexp "^u_dpd${sep}g_tiles${sep}g_lane${idx}${sep}u_lane\$" $name -> lane]} {
        dict set tiles $lane $inst
    } elseif {[regexp "u_capture${sep}u_store_(\[ab\])${sep}u_macro\$" $name -> side]} {
        dict set srams capture_$side $inst
    } elseif {[regexp "u_vector_store${sep}u_(\[rq\])_(\[ab\])${sep}u_macro\$" $name -> vector side]} {
        dict set srams ${vector}_$side $inst
    } elseif {[regexp "u_weight_store${sep}u_store${sep}u_macro\$" $name]} {
        dict set srams weight $inst
    } else {
        error "macro_place: macro $name ($master) has no place in the floorplan"
    }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 7} {
    error "macro_place: expected 8 tiles and 7 SRAMs, found [dict size $tiles] and [dict size $srams]"
}

# Place a macro on track, inside the core
# place_macro moves the macro onto the routing tracks, which can push it past the core edge, so it is placed again further in.
proc place_block {inst x y orient halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
        set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
        set under_x [expr {max(0, [$core xMin] - [$box xMin])}]
        set under_y [expr {max(0, [$core yMin] - [$box yMin])}]
        if {$over_x + $over_y + $under_x + $under_y == 0} break
        set x [expr {$x + ($under_x ? double($under_x) / $dbu + 0.05 : 0) - ($over_x ? double($over_x) / $dbu + 0.05 : 0)}]
        set y [expr {$y + ($under_y ? double($under_y) / $dbu + 0.05 : 0) - ($over_y ? double($over_y) / $dbu + 0.05 : 0)}]
    }
    if {$try == 4} {
        error "macro_place: [$inst getName] does not fit inside the core at $x $y"
    }
    $inst setPlacementStatus FIRM
    set halo [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Measure the tile and the columns
set tile_master [[dict get $tiles 0] getMaster]
set tile_w [expr {double([$tile_master getWidth]) / $dbu}]
set tile_h [expr {double([$tile_master getHeight]) / $dbu}]
set west $::env(WEST_COLUMN_UM)
set east $::env(EAST_COLUMN_UM)
set centre [expr {$core_ux - $core_lx - 4 * $tile_w - $west - $east}]
set spine [expr {$core_uy - $core_ly - 2 * $tile_h}]
set spine_ly [expr {$core_ly + $tile_h}]
set spine_uy [expr {$spine_ly + $spine}]
set centre_lx [expr {$core_lx + $west + 2 * $tile_w}]

# Place the tiles in two rows of four
# Lanes 0 to 3 stand north of the spine, west to east, at R0 with their pin edge south. Lanes 4 to 7 stand south of
# it, east to west, at R180 with their pin edge north, so the basis chain turns at the east end.
# A tile that place_macro moved onto the tracks can reach into its neighbour's place, so the neighbour then stands
# 0.2 um clear of it.
set boxes {}
set previous_ux {}
for {set slot 0} {$slot < 4} {incr slot} {
    set x [expr {$core_lx + $west + $slot * $tile_w + ($slot >= 2 ? $centre : 0)}]
    if {$slot % 2} {
        set x [expr {max($x, $previous_ux + 0.2)}]
    }
    set north [place_block [dict get $tiles $slot] $x $spine_uy R0 $halo]
    set south [place_block [dict get $tiles [expr {7 - $slot}]] $x $core_ly R180 $halo]
    lappend boxes $north $south
    set previous_ux [expr {max([lindex $north 2], [lindex $south 2])}]
}
puts [format "macro_place: tiles %.2f x %.2f um, spine from y %.2f to %.2f um, centre column from x %.2f to %.2f um" \
    $tile_w $tile_h $spine_ly $spine_uy $centre_lx [expr {$centre_lx + $centre}]]

# Stack the 256x64 SRAMs in the columns
# Their pins run along one long edge, clk, ce, we and addr at one end. Each SRAM next to the spine turns that end to
# the spine, and the one beyond it stands in the same orientation. The capture pair stands north in the west column,
# the r pair north and the q pair south in the centre column, the weight store north in the east column against the
# core edge. An SRAM is 16.72 um wide, so beside it the columns leave 5.3, 16.7 and 11.3 um, under the 14 um tap rule
# once the halos count. The pin side of each stack is therefore a blocked channel, as between the four-lane block's
# SRAM pairs, and the logic stands in the spine at the control end.
# A stacked pair stands 0.5 um apart, because when they abut the end pin of one SRAM lies 0.05 um from the other's
# obstruction, and its wire broke the M4 spacing.
set sram_master [[dict get $srams weight] getMaster]
set sram_w [expr {double([$sram_master getWidth]) / $dbu}]
set sram_h [expr {double([$sram_master getHeight]) / $dbu}]
set north_y [expr {$spine_uy + $halo}]
set south_y [expr {$spine_ly - $halo - $sram_h}]
lappend boxes [place_block [dict get $srams capture_a] $core_lx $north_y R180 $halo]
set stack [expr {$sram_h + $::env(SRAM_STACK_GAP_UM)}]
lappend boxes [place_block [dict get $srams capture_b] $core_lx [expr {$north_y + $stack}] R180 $halo]
lappend boxes [place_block [dict get $srams r_a] [expr {$centre_lx + $halo}] $north_y R180 $halo]
lappend boxes [place_block [dict get $srams r_b] [expr {$centre_lx + $halo}] [expr {$north_y + $stack}] R180 $halo]
lappend boxes [place_block [dict get $srams q_a] [expr {$centre_lx + $halo}] $south_y MY $halo]
lappend boxes [place_block [dict get $srams q_b] [expr {$centre_lx + $halo}] [expr {$south_y - $stack}] MY $halo]
lappend boxes [place_block [dict get $srams weight] [expr {$core_ux - $sram_w}] $north_y MX $halo]
foreach {name inst} $srams {
    set box [$inst getBBox]
    puts [format "macro_place: %s at (%.2f, %.2f) um, %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
foreach {column width} [list west $west centre $centre east $east] {
    puts [format "macro_place: %s column %.2f um, SRAM %.2f um, %.2f um beside it" $column $width $sram_w [expr {$width - $sram_w}]]
}

# Block row segments too narrow for a tap
# Rows under 14 um beside a macro get no tap cells, so nothing may be placed there. Segments of equal span in
# neighbouring rows share one blockage.
set spans [dict create]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_lx [expr {double([$row_box xMin]) / $dbu}]
    set row_ux [expr {double([$row_box xMax]) / $dbu}]
    set row_ly [expr {double([$row_box yMin]) / $dbu}]
    set row_uy [expr {double([$row_box yMax]) / $dbu}]
    set taken {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y2 + $halo > $row_ly && $y1 - $halo < $row_uy} {
            lappend taken [list [expr {$x1 - $halo}] [expr {$x2 + $halo}]]
        }
    }
    set edge $row_lx
    foreach span [concat [lsort -real -index 0 $taken] [list [list $row_ux $row_ux]]] {
        lassign $span x1 x2
        set x1 [expr {min($x1, $row_ux)}]
        if {$x1 > $edge && $x1 - $edge < $narrow} {
            dict lappend spans [format "%.3f %.3f" $edge $x1] [list $row_ly $row_uy]
        }
        set edge [expr {max($edge, $x2)}]
    }
}
set blocked 0
dict for {span rows} $spans {
    lassign $span x1 x2
    set rows [lsort -real -index 0 $rows]
    lassign [lindex $rows 0] y1 y2
    foreach row [lrange $rows 1 end] {
        lassign $row ry1 ry2
        if {$ry1 - $y2 > 0.01} {
            odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
            incr blocked
            set y1 $ry1
        }
        set y2 $ry2
    }
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    puts [format "macro_place: blocking a strip %.2f um wide at x %.2f um, up to y %.2f um" [expr {$x2 - $x1}] $x1 $y2]
    incr blocked
}
puts "macro_place: $blocked narrow strips blocked"
