# Tile clock against the top's registers

# Interpolate a table of one index at a value
proc table_value {index values at} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Insertion delay of a timing model's clk pin at a clock slew, the later of rise and fall, in ps
proc tile_insertion {model slew} {
    set file [open $model]
    set text [read $file]
    close $file
    set at [string first max_clock_tree_path $text]
    if {$at < 0} {
        error "tile_clock: $model gives no max_clock_tree_path"
    }
    set end [string first timing_type $text [expr {$at + 20}]]
    set body [string range $text $at [expr {$end < 0 ? $at + 2000 : $end}]]
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
    set delays {}
    foreach {match template values} [regexp -all -inline {cell_(?:rise|fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $body] {
        set values [split [string map {" " ""} $values] ,]
        set index {0}
        if {$template ne "scalar"} {
            set pattern [string cat {lu_table_template\s*\(\s*} $template {\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
            if {![regexp $pattern $text -> index]} {
                error "tile_clock: $model has no template $template"
            }
            set index [split [string map {" " ""} $index] ,]
        }
        lappend delays [expr {[table_value $index $values [expr {$slew / $scale}]] * $scale}]
    }
    if {![llength $delays]} {
        error "tile_clock: the max_clock_tree_path of $model has no table"
    }
    return [tcl::mathfunc::max {*}$delays]
}

# Report each tile's register latency against the top's register mean at one corner
proc report_tile_clock {corner} {
    set top_mean [mean_clock_arrival clk $corner]
    set differences {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "dpd_lane_tile"} continue
        set pin [sta::db_to_sta_pin [$inst findITerm clk]]
        set arrival [clock_arrival $pin $corner]
        set insertion [tile_insertion $::env(TILE_SLOW_LIB) [get_property $pin slew_max]]
        lappend differences [expr {$arrival + $insertion - $top_mean}]
        puts [format "post_cts: tile %s clk at %.1f ps, insertion %.1f ps, registers %+.1f ps from the top's" \
            [$inst getName] $arrival $insertion [lindex $differences end]]
    }
    puts [format "post_cts: tiles' registers %+.1f to %+.1f ps from the top's mean of %.1f ps at %s" \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $top_mean $corner]
}
