# SRAM pair placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO_UM)
set channel $::env(MACRO_CHANNEL_UM)

# Find the pair
set pair [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_basis_([ab])[./]u_macro$} [$inst getName] -> side]} {
        error "macro_place: SRAM [$inst getName] has no place in the floorplan"
    }
    dict set pair $side $inst
}
if {[dict size $pair] != 2} {
    error "macro_place: expected SRAMs a and b, found [dict keys $pair]"
}

# Place the pair at the east end, above the clock strip
# A (R180) and B (MX) face each other across the pin channel, with clk, ce, we and addr at the south end, beside the
# clock pin. Their clock buffers and gates stand in the strip below the channel. The logic half lies west of A.
set master [[dict get $pair a] getMaster]
set sram_width [$master getWidth]
set x_b [expr {[$core xMax] - $sram_width}]
set x_a [expr {$x_b - round($channel * $dbu) - $sram_width}]
set lowest [expr {[$core yMin] + round(($::env(CLOCK_STRIP_UM) + $halo) * $dbu)}]
foreach {side x orient} [list a $x_a R180 b $x_b MX] {
    set inst [dict get $pair $side]
    set y $lowest

    # Place on track, clear of the strip and inside the core
    # place_macro moves the SRAM onto the routing tracks, which can push its halo into the strip or the SRAM past
    # the core edge, so it is placed again further in.
    for {set try 0} {$try < 4} {incr try} {
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orient
        set box [$inst getBBox]
        set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
        set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
        set under_y [expr {max(0, $lowest - [$box yMin])}]
        if {$over_x + $over_y + $under_y == 0} break
        set x [expr {$x - $over_x - ($over_x ? round(0.05 * $dbu) : 0)}]
        set y [expr {$y - $over_y - ($over_y ? round(0.05 * $dbu) : 0) + $under_y + ($under_y ? round(0.02 * $dbu) : 0)}]
    }
    if {$try == 4} {
        error "macro_place: [$inst getName] does not fit inside the core"
    }
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
        [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
    puts [format "macro_place: %s %s at x %.3f to %.3f um, y %.3f to %.3f um" [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Block the pin channel
# Rows under 14 um beside a macro get no tap cells, so nothing may be placed between the pair.
set box_a [[dict get $pair a] getBBox]
set box_b [[dict get $pair b] getBBox]
odb::dbBlockage_create $block [$box_a xMax] [expr {[$box_a yMin] - round($halo * $dbu)}] [$box_b xMin] [$core yMax]
puts [format "macro_place: channel blocked from x %.3f to %.3f um" \
    [expr {double([$box_a xMax]) / $dbu}] [expr {double([$box_b xMin]) / $dbu}]]
