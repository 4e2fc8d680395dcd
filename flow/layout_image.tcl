# Layout picture

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set area {}

# Frame the cells of a list of touched instances, where one is given
# The first column of each line names an instance; the frame holds them all with a margin of 5 um.
if {[info exists ::env(IMAGE_FOCUS)] && $::env(IMAGE_FOCUS) ne ""} {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    set focus [open $::env(IMAGE_FOCUS)]
    foreach line [split [read $focus] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        set inst [$block findInst [lindex [split $line "\t"] 0]]
        if {$inst eq "NULL"} {
            error "layout_image: no instance [lindex [split $line "\t"] 0] in $::env(IMAGE_DEF)"
        }
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    close $focus
    set area [list [expr {double($x1) / $dbu - 5}] [expr {double($y1) / $dbu - 5}] [expr {double($x2) / $dbu + 5}] [expr {double($y2) / $dbu + 5}]]
    set width [expr {[lindex $area 2] - [lindex $area 0]}]
}
set resolution [expr {$width / $::env(IMAGE_WIDTH)}]

# Draw the picture inside the GUI
# Display controls work only there, so the drawing runs as the GUI's start script and the GUI closes after it.
proc draw {resolution area} {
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

    # Highlight the nets of a change, by name pattern, over the cells alone
    if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
        gui::set_display_controls "Nets/*" visible false
        foreach pattern $::env(IMAGE_NETS) {
            select -type Net -name $pattern -highlight 0
        }
    }

    if {[llength $area]} {
        save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
    } else {
        save_image -resolution $resolution $::env(IMAGE_FILE)
    }
    puts "layout_image: wrote $::env(IMAGE_FILE), [format %.3f $resolution] um a pixel"
}

gui::show [list draw $resolution $area] false
