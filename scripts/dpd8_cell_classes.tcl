# Cells of a layout by where they came from
# Reads CLASSES_DB and prints one line a class: synthesized cells, the repairs' buffers by kind, the clock tree,
# spares, port buffers, taps and fillers. Names are the flow's own: repair_design names its buffers load_slew,
# max_length and the like, repair_timing rebuffer and hold, the tree builder clkbuf.

read_db $::env(CLASSES_DB)
set block [ord::get_db_block]
set classes {
    fillers        {^(FILLER|DECAP)}
    taps           {^(TAP_|PHY_EDGE_)}
    spares         {^spare_}
    ports          {^(input|output)\d+$}
    slew_repair    {^load_slew\d+$}
    length_repair  {^max_length\d+$}
    other_design   {^(max_cap|wire|split|fanout)\d+}
    setup_repair   {^(rebuffer|remap|gate_clone|split)\d+}
    hold_repair    {^hold\d+$}
    clock_tree     {^(clkbuf|clkload|clkinv|sram_clock_|cts_)}
    gate_copies    {_copy\d+$}
}
set counts [dict create]
set areas [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set class synthesized
    foreach {label pattern} $classes {
        if {[regexp $pattern $name]} {
            set class $label
            break
        }
    }
    dict incr counts $class
    if {![dict exists $areas $class]} {
        dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total 0
set total_area 0.0
foreach class [concat synthesized [dict keys $classes]] {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    puts [format "cell_classes: %-14s %7d cells %10.1f um2" $class $count $area]
    if {$class ni {fillers taps}} {
        incr total $count
        set total_area [expr {$total_area + $area}]
    }
}
puts [format "cell_classes: %-14s %7d cells %10.1f um2" "placed" $total $total_area]
