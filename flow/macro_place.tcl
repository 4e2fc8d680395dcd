# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO_UM)
set channel $::env(MACRO_CHANNEL_UM)
set pair_gap $::env(MACRO_PAIR_GAP_UM)
set narrow $::env(NARROW_ROW_UM)

# Find the SRAMs by master and instance path
# Names may carry escaped brackets and either hierarchy separator.
set sep {[./]}
set idx {\\?\[(\d+)\\?\]}
set basis {}
set capture {}
set vector {}
set weight {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram_* $master]} continue
    set name [$inst getName]
    if {[regexp "g_lane${idx}${sep}u_lane${sep}g_delay${idx}${sep}u_basis_(\[ab\])${sep}u_macro\$" $name -> lane delay side]} {
        lappend basis [list $lane $delay $side $inst]
    } elseif {[regexp "u_capture${sep}u_store_(\[ab\])${sep}u_macro\$" $name -> side]} {
        dict set capture $side $inst
    } elseif {[regexp "u_vector_store${sep}u_(\[rq\])_(\[ab\])${sep}u_macro\$" $name -> vec side]} {
        dict set vector $vec$side $inst
    } elseif {[regexp "u_weight_store${sep}u_store${sep}u_macro\$" $name]} {
        set weight $inst
    } else {
        error "macro_place: SRAM $name ($master) has no place in the floorplan"
    }
}
if {[llength $basis] != 16 || [dict size $capture] != 2 || [dict size $vector] != 4 || $weight eq ""} {
    error "macro_place: expected 16 basis, 2 capture, 4 vector and 1 weight SRAMs, found [llength $basis], [dict size $capture], [dict size $vector] and [llength $weight]"
}

# Order the basis SRAMs by global delay, A before B
set lanes [llength [lsort -unique [lmap entry $basis {lindex $entry 0}]]]
set delays [expr {8 / $lanes}]
set ordered {}
foreach entry $basis {
    lassign $entry lane delay side inst
    lappend ordered [list [expr {$delays * $lane + $delay}] $side $inst]
}
set ordered [lsort -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
puts "macro_place: $lanes lanes of $delays delays, 16 basis SRAMs"

# Place an SRAM on track, inside the core
# place_macro moves the SRAM onto the routing tracks, which can push it past the core edge, so it is placed again further in.
proc place_sram {inst x y orient} {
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
    set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Place the basis row along the north edge
# A (R180) and B (MX) face each other across the pin channel, so clk, ce, we and addr sit at the south end.
set master [[lindex $ordered 0 2] getMaster]
set wide_w [expr {double([$master getWidth]) / $dbu}]
set wide_h [expr {double([$master getHeight]) / $dbu}]
set pair_pitch [expr {2 * $wide_w + $channel + $pair_gap}]
set north_y [expr {$core_uy - $wide_h}]
set north_boxes {}
foreach entry $ordered {
    lassign $entry column side inst
    set x [expr {$core_lx + $column * $pair_pitch}]
    if {$side eq "a"} {
        lappend north_boxes [place_sram $inst $x $north_y R180]
    } else {
        lappend north_boxes [place_sram $inst [expr {$x + $wide_w + $channel}] $north_y MX]
    }
}
set east_margin [expr {$core_ux - [lindex $north_boxes end 2]}]
puts [format "macro_place: basis pair pitch %.2f um, channel %.2f um, gap %.2f um, east margin %.2f um" \
    $pair_pitch $channel $pair_gap $east_margin]

# Place the 256x64 SRAMs along the south edge
# Pairs face each other across a pin channel with clk, ce, we and addr at the north end, beside the logic.
set master [[dict get $capture a] getMaster]
set small_w [expr {double([$master getWidth]) / $dbu}]
set center [expr {($core_lx + $core_ux) / 2.0}]
set pin_gap $::env(SOUTH_PIN_GAP_UM)
set south_boxes {}
lappend south_boxes [place_sram [dict get $capture a] $core_lx $core_ly MY]
lappend south_boxes [place_sram [dict get $capture b] [expr {$core_lx + $small_w + $channel}] $core_ly R0]
set x [expr {$center - $pin_gap / 2.0 - 2 * $small_w - $channel}]
lappend south_boxes [place_sram [dict get $vector ra] $x $core_ly MY]
lappend south_boxes [place_sram [dict get $vector rb] [expr {$x + $small_w + $channel}] $core_ly R0]
set x [expr {$center + $pin_gap / 2.0}]
lappend south_boxes [place_sram [dict get $vector qa] $x $core_ly MY]
lappend south_boxes [place_sram [dict get $vector qb] [expr {$x + $small_w + $channel}] $core_ly R0]
lappend south_boxes [place_sram $weight [expr {$core_ux - $small_w}] $core_ly R0]
puts [format "macro_place: south row, vector store %.2f um either side of the centre at %.2f um" \
    [expr {$pin_gap / 2.0}] $center]

# Block narrow row segments in both macro bands
# Rows narrower than 14 um beside a macro get no tap cells, so nothing may be placed there.
proc block_segment {x1 y1 x2 y2 what} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    puts [format "macro_place: blocking %s, %.2f um wide at x %.2f um, y %.2f to %.2f um" \
        $what [expr {$x2 - $x1}] $x1 $y1 $y2]
}

set blocked 0
foreach boxes [list $north_boxes $south_boxes] {
    set band_ly [expr {max($core_ly, [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $halo)}]
    set band_uy [expr {min($core_uy, [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $halo)}]
    set edge $core_lx
    set edge_halo 0.0
    foreach box [lsort -real -index 0 $boxes] {
        set start [lindex $box 0]
        if {$start > $edge && $start - $edge - $edge_halo - $halo < $narrow} {
            block_segment $edge $band_ly $start $band_uy "a gap between SRAMs"
            incr blocked
        }
        set edge [expr {max($edge, [lindex $box 2])}]
        set edge_halo $halo
    }
    if {$edge < $core_ux && $core_ux - $edge - $halo < $narrow} {
        block_segment $edge $band_ly $core_ux $band_uy "the east end"
        incr blocked
    }
}
puts "macro_place: $blocked narrow row segments blocked"

# Keep logic out of the east margin of the basis row
# Logic there draws the read data of the last lane's SRAMs east across the row on M6, the only horizontal
# layer over the SRAMs, and global routing overflowed over the last pair. The blockage is soft, because the
# margin's rows hold tap and end cells.
set north_ly [expr {max($core_ly, [tcl::mathfunc::min {*}[lmap box $north_boxes {lindex $box 1}]] - $halo)}]
set north_ux [tcl::mathfunc::max {*}[lmap box $north_boxes {lindex $box 2}]]
if {$core_ux - $north_ux - $halo >= $narrow} {
    set block [ord::get_db_block]
    set margin [odb::dbBlockage_create $block [expr {round($north_ux * $dbu)}] [expr {round($north_ly * $dbu)}] \
        [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]]
    $margin setSoft
    puts [format "macro_place: soft blockage over the east margin of the basis row, x %.2f to %.2f um, y %.2f to %.2f um" \
        $north_ux $core_ux $north_ly $core_uy]
}
