# SRAM pair placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO_UM)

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

# Place the SRAMs at both ends, above the clock strip
# A (R180) stands at the west edge and B (MX) at the east edge, each with its pins facing the logic between them, and
# clk, ce, we and addr at the south end, beside the clock strip, where their clock buffers and gates stand. The tile's
# signals end at M5, so no wire crosses an SRAM.
set master [[dict get $pair a] getMaster]
set sram_width [$master getWidth]
set x_a [$core xMin]
set x_b [expr {[$core xMax] - $sram_width}]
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
        set under_x [expr {max(0, [$core xMin] - [$box xMin])}]
        set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
        set under_y [expr {max(0, $lowest - [$box yMin])}]
        if {$over_x + $under_x + $over_y + $under_y == 0} break
        set x [expr {$x - $over_x - ($over_x ? round(0.05 * $dbu) : 0) + $under_x + ($under_x ? round(0.05 * $dbu) : 0)}]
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
