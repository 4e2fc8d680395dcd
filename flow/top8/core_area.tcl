# Top outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the top's cells, SRAMs and tiles
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set tiles 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "dpd_lane_tile"} {
        incr tiles
        set tile_master $master
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
            set twin [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
            set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
if {$tiles != 8} {
    error "core_area: $tiles lane tiles found, 8 expected"
}

# Fit the columns and the spine into the outline
# The core is rounded down to sites and rail pairs, so that the die stays within its limit.
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set site 0.054
set rail_pair 0.54
set width [expr {floor($::env(CORE_WIDTH_UM) / $site + 1e-6) * $site}]
set height [expr {floor($::env(CORE_HEIGHT_UM) / $rail_pair + 1e-6) * $rail_pair}]
set centre [expr {$width - 4 * $tile_width - $::env(WEST_COLUMN_UM) - $::env(EAST_COLUMN_UM)}]
set spine [expr {$height - 2 * $tile_height}]
if {$centre <= 0 || $spine <= 0} {
    error "core_area: a core of $width x $height um leaves no centre column or spine beside tiles of $tile_width x $tile_height um"
}

# Report the figures
# The tiles count by their outline in the top's own area. Counted flat, each tile adds its own cells with their scan
# growth and its two SRAMs in place of it, TILE_FLAT_AREA_UM2 from the tile's floorplan.
set tile_area [expr {8 * $tile_width * $tile_height}]
set own_area [expr {$width * $height - $tile_area}]
set flat_area [expr {$cell_area + $scan_growth + $sram_area + 8 * $::env(TILE_FLAT_AREA_UM2)}]
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {2 * $margin + $width}]
set die_height [expr {2 * $margin + $height}]
puts [format "core_area: top cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2, tiles %.1f um2" \
    $cell_area $scan_growth $sram_area $tile_area]
puts [format "core_area: counted flat %.1f um2 over the core, %.2f%%; die %.3f x %.3f um, %.1f um2, %.3f:1" \
    $flat_area [expr {100.0 * $flat_area / ($width * $height)}] $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "core_area: tiles %.2f x %.2f um, west column %.2f um, centre column %.2f um, east column %.2f um, spine %.2f um" \
    $tile_width $tile_height $::env(WEST_COLUMN_UM) $centre $::env(EAST_COLUMN_UM) $spine]
puts [format "core_area: core %.3f x %.3f um, the top's own area %.1f um2 at %.1f%%" $width $height $own_area \
    [expr {100.0 * ($cell_area + $scan_growth + $sram_area) / $own_area}]]

# Hand the outline to the floorplan step
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts "core_area: CORE_AREA $::env(CORE_AREA)"
puts "core_area: DIE_AREA $::env(DIE_AREA)"

# Hold the metal revision ties
# The tie repair would replace each low tie by a new one at its load, and dead logic removal would delete the high
# ties, whose outputs are open. A metal revision needs both cells where they are.
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match u_dpd.u_apb_regs.u_metal_revision.u_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 8} {
    error "core_area: $revision_ties metal revision ties found, 8 expected"
}
puts "core_area: $revision_ties metal revision ties held"
