# Core outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
        set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Size the core for the target utilization
# Scan flops replace the plain ones after the floorplan, so their extra area counts from the start.
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set needed [expr {($cell_area + $scan_growth + $macro_area) / $target}]
set row 0.27
set rail_pair [expr {2 * $row}]
set height [expr {ceil(sqrt($needed / $aspect) / $rail_pair) * $rail_pair}]

# Widen the core to hold the basis row
# Sixteen 256x128 SRAMs stand in pairs across pin channels, with a margin at the east end wide enough for tapped rows.
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set basis_width [expr {16 * $sram_width + 8 * $::env(MACRO_CHANNEL_UM) + 7 * $::env(MACRO_PAIR_GAP_UM)}]
set least_height [expr {ceil(($basis_width + $::env(NARROW_ROW_UM) + $::env(MACRO_HALO_UM)) / $aspect / $rail_pair) * $rail_pair}]
if {$height < $least_height} {
    puts "core_area: widening the core from [format %.2f [expr {$height * $aspect}]] um to hold the basis row"
    set height $least_height
}
set width [expr {$height * $aspect}]
set margin $::env(CORE_MARGIN_UM)

# Report the figures
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($width * $height)}]
puts [format "core_area: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "core_area: basis row %.2f um wide" $basis_width]
puts [format "core_area: core %.3f x %.3f um, utilization %.1f%% (target %s%%)" $width $height $utilization $::env(CORE_UTILIZATION_TARGET)]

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
    if {[string match u_apb_regs.u_metal_revision.u_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 8} {
    error "core_area: $revision_ties metal revision ties found, 8 expected"
}
puts "core_area: $revision_ties metal revision ties held"
