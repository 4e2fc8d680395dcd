# Free row places for fixed cells

# Index the rows and what they cannot take
# Fixed cells, macros and hard blockages count as taken, and soft blockages too unless told otherwise.
proc index_rows {{soft 1}} {
    set block [ord::get_db_block]
    array unset ::free_rows
    array unset ::free_taken
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::free_rows([$box yMin]) [list $row [$box xMin] [$box xMax] [$box yMax]]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {$soft || ![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    set heights [lsort -integer [array names ::free_rows]]
    foreach box $boxes {
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {[info exists ::free_rows($y1)] && $y2 - $y1 <= 270} {
            lappend ::free_taken($y1) [list $x1 $x2]
            continue
        }
        foreach y $heights {
            set top [lindex $::free_rows($y) 0 3]
            if {$top > $y1 && $y < $y2} {
                lappend ::free_taken($y) [list $x1 $x2]
            }
        }
    }
}

# Find the free place of a width nearest to a point, in database units
# Returns the row and the lower left corner, or nothing if no row within reach has room.
proc find_free_place {x y width reach} {
    set best {}
    set best_cost {}
    foreach row_y [array names ::free_rows] {
        set height [expr {[lindex $::free_rows($row_y) 0 3] - $row_y}]
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > $reach} continue
        set taken {}
        if {[info exists ::free_taken($row_y)]} {
            set taken [lsort -integer -index 0 $::free_taken($row_y)]
        }
        foreach entry $::free_rows($row_y) {
            lassign $entry row row_x1 row_x2
            set site [[$row getSite] getWidth]
            set start $row_x1
            foreach span [concat $taken [list [list $row_x2 $row_x2]]] {
                lassign $span taken_x1 taken_x2
                set end [expr {min($taken_x1, $row_x2)}]
                if {$end - $start >= $width} {
                    set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
                    set left [expr {$row_x1 + int(ceil(double($left - $row_x1) / $site)) * $site}]
                    if {$left + $width > $end} {
                        set left [expr {$left - $site}]
                    }
                    set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$left >= $start && abs($left + $width / 2 - $x) <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
                        set best [list $row $left $row_y]
                        set best_cost $cost
                    }
                }
                set start [expr {max($start, $taken_x2)}]
            }
        }
    }
    return $best
}

# Place cells side by side from a point of a row, fixed, and mark them taken
proc place_fixed {insts row x y} {
    set orient [$row getOrient]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set width [[$inst getMaster] getWidth]
        lappend ::free_taken($y) [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
}
