# Tile outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area and scan growth
set cell_area 0.0
set scan_growth 0.0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr srams
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
        set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {$srams != 2} {
    error "core_area: $srams SRAMs found, 2 expected"
}

# Core height from the SRAMs and the clock strip below them
set sram [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set halo $::env(MACRO_HALO_UM)
set rail_pair 0.54
set height [expr {ceil(($::env(CLOCK_STRIP_UM) + $halo + $sram_height) / $rail_pair) * $rail_pair}]

# Logic half wide enough for the target density
# The cells are counted with their scan flops, which replace the plain ones after the floorplan.
set site 0.054
set target [expr {$::env(LOGIC_UTILIZATION_TARGET) / 100.0}]
set logic_width [expr {ceil(($cell_area + $scan_growth) / $target / $height / $site) * $site}]
# A fixed logic width keeps the outline that the top's floorplan and pins stand on
if {[info exists ::env(LOGIC_WIDTH_UM)] && $::env(LOGIC_WIDTH_UM) ne ""} {
    puts [format "core_area: logic width fixed at %s um, where %.3f um would give the target density" \
        $::env(LOGIC_WIDTH_UM) $logic_width]
    set logic_width $::env(LOGIC_WIDTH_UM)
}
set width [expr {2 * ($sram_width + $halo) + $logic_width}]
set margin $::env(CORE_MARGIN_UM)
set spine_margin $::env(SPINE_MARGIN_UM)

# Report the figures
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$spine_margin + $height + $margin}]
set logic_density [expr {100.0 * ($cell_area + $scan_growth) / ($logic_width * $height)}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + 2 * $sram_width * $sram_height) / ($die_width * $die_height)}]
puts [format "core_area: cells %.1f um2, scan growth %.1f um2, SRAMs %.2f x %.2f um at both ends" \
    $cell_area $scan_growth $sram_width $sram_height]
puts [format "core_area: logic %.3f x %.3f um at %.1f%% (target %s%%)" \
    $logic_width $height $logic_density $::env(LOGIC_UTILIZATION_TARGET)]
puts [format "core_area: tile %.3f x %.3f um, utilization %.1f%% with the SRAMs" $die_width $die_height $utilization]

# Hand the outline to the floorplan step
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $spine_margin [expr {$margin + $width}] [expr {$spine_margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
puts "core_area: CORE_AREA $::env(CORE_AREA)"
puts "core_area: DIE_AREA $::env(DIE_AREA)"
