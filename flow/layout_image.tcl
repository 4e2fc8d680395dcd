# Layout picture

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set resolution [expr {$width / $::env(IMAGE_WIDTH)}]

# Draw the picture inside the GUI
# Display controls work only there, so the drawing runs as the GUI's start script and the GUI closes after it.
proc draw {resolution} {
    # Show cells, macros and signal wires
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Add a heat map where one is asked for
    # RUDY estimates routing demand from the placement alone, so it serves before and after routing.
    set controls {Placement "Placement Density" RUDY "Estimated Congestion (RUDY)" Routing "Routing Congestion"}
    if {[info exists ::env(IMAGE_HEATMAP)] && $::env(IMAGE_HEATMAP) ne ""} {
        set map $::env(IMAGE_HEATMAP)
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/[dict get $controls $map]" visible true
        gui::set_heatmap $map ShowLegend 1
        gui::set_heatmap $map rebuild
    }

    # Mark the cells of a congestion or DRC report
    if {[info exists ::env(IMAGE_MARKERS)] && $::env(IMAGE_MARKERS) ne ""} {
        set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Markers $::env(IMAGE_MARKERS)]
        gui::select_marker_category $markers
    }

    save_image -resolution $resolution $::env(IMAGE_FILE)
    puts "layout_image: wrote $::env(IMAGE_FILE), [format %.3f $resolution] um a pixel"
}

gui::show [list draw $resolution] false
