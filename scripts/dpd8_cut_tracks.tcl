# Track demand and supply at the cut between tile columns 0 and 1 of the eight-lane top
# Reads CUT_DB (a globally routed top) and CUT_GUIDES (its route guides). The cut is the vertical line 1 um inside
# the east edge of lane 0's tile, across the whole core. Demand is the number of nets with a guide on a layer that
# crosses the line; supply is the layer's tracks along the line, less what tiles, SRAMs and supply straps cover,
# and derated by the global router's layer adjustment (CUT_ADJUSTMENTS, layer and share pairs).

read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The cut line
set tile0 ""
foreach inst [$block getInsts] {
    if {[string match {*g_lane?0?.u_lane} [string map {\\ {}} [$inst getName]]]} {
        set tile0 $inst
    }
}
if {$tile0 eq ""} {
    error "cut_tracks: no tile of lane 0"
}
set cut [expr {[[$tile0 getBBox] xMax] - $dbu}]
puts [format "cut_tracks: cut at x %.2f um, y %.2f to %.2f um" [expr {double($cut) / $dbu}] \
    [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# Blocked spans along the cut, layer by layer
proc add_span {var layer y1 y2} {
    upvar $var spans
    dict lappend spans $layer [list $y1 $y2]
}
set spans [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $cut || [$box xMax] < $cut} continue
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    foreach obs [$master getObstructions] {
        set layer [$obs getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set rect [odb::Rect [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
        $transform apply $rect
        if {[$rect xMin] > $cut || [$rect xMax] < $cut} continue
        add_span spans [$layer getName] [$rect yMin] [$rect yMax]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box xMin] > $cut || [$box xMax] < $cut} continue
            add_span spans [[$box getTechLayer] getName] [$box yMin] [$box yMax]
        }
    }
}

# Length of the union of spans within the core
proc covered {list lo hi} {
    set total 0
    set edge $lo
    foreach span [lsort -integer -index 0 $list] {
        lassign $span y1 y2
        set y1 [expr {max($y1, $edge)}]
        set y2 [expr {min($y2, $hi)}]
        if {$y2 > $y1} {
            incr total [expr {$y2 - $y1}]
            set edge $y2
        }
    }
    return $total
}

# Demand from the guides
set demand [dict create]
set file [open $::env(CUT_GUIDES)]
set net ""
set seen {}
while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
        set net $fields
        set seen {}
    } elseif {[llength $fields] == 5} {
        lassign $fields x1 y1 x2 y2 layer
        if {$x1 < $cut && $x2 > $cut && $layer ni $seen} {
            lappend seen $layer
            dict incr demand $layer
        }
    }
}
close $file

# Supply and demand by horizontal layer
set total_demand 0
set total_supply 0.0
set height [expr {[$core yMax] - [$core yMin]}]
foreach {name share} $::env(CUT_ADJUSTMENTS) {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] ne "HORIZONTAL"} continue
    set blocked [expr {[dict exists $spans $name] ? [covered [dict get $spans $name] [$core yMin] [$core yMax]] : 0}]
    set tracks [expr {double($height - $blocked) / [$layer getPitchY]}]
    set supply [expr {$tracks * (1.0 - $share)}]
    set used [expr {[dict exists $demand $name] ? [dict get $demand $name] : 0}]
    incr total_demand $used
    set total_supply [expr {$total_supply + $supply}]
    puts [format "cut_tracks: %s free %.1f of %.1f um, %d tracks, %d after the %.0f%% adjustment, demand %d nets" $name \
        [expr {double($height - $blocked) / $dbu}] [expr {double($height) / $dbu}] [expr {int($tracks)}] \
        [expr {int($supply)}] [expr {100 * $share}] $used]
}
puts [format "cut_tracks: demand %d nets against %d derated tracks (%.0f%%)" $total_demand [expr {int($total_supply)}] \
    [expr {100.0 * $total_demand / $total_supply}]]
