# Spare cells

source $::env(FLOW_DIR)/site_search.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of a group, with the tie that holds their inputs
# Every input is tied, so no spare floats. The flop's clock is tied low, so it never toggles.
set group_cells {
    inv0 INVx2 low
    inv1 INVx2 low
    buf BUFx4 low
    nand0 NAND2x1 high
    nand1 NAND2x1 high
    nor0 NOR2x1 low
    nor1 NOR2x1 low
    aoi AOI22x1 high
    oai OAI22x1 low
    xor XOR2x1 low
    dff DFFHQNx1 low
    tiehi TIEHIx1 {}
    tielo TIELOx1 {}
}
set group_width 0
foreach {suffix cell tie} $group_cells {
    set group_width [expr {$group_width + [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]}]
}

# Lay the grid over the core
# A grid point inside an SRAM or its halo finds no row within half a pitch and gets no group. Spares may stand under
# a soft blockage, since the placer still puts registers there.
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx] - $group_width) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
index_rows 0

# Place a group at each grid point
set groups 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        set place [find_free_place $x $y $group_width [expr {$pitch / 2}]]
        if {$place eq ""} {
            incr skipped
            continue
        }
        set name [format "spare_%02d_%02d" $column $row]
        set low [odb::dbNet_create $block ${name}_low]
        set high [odb::dbNet_create $block ${name}_high]
        set insts {}
        foreach {suffix cell tie} $group_cells {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${name}_$suffix]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [set $tie]
                }
            }
            lappend insts $inst
        }
        [[lindex $insts end-1] findITerm H] connect $high
        [[lindex $insts end] findITerm L] connect $low
        place_fixed $insts {*}$place
        foreach inst $insts {
            $inst setDoNotTouch 1
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        incr groups
    }
}
puts [format "spare_cells: %d groups of %d cells on a %.1f um grid of %d by %d points, %d points inside SRAMs" \
    $groups [expr {[llength $group_cells] / 3}] [expr {double($pitch) / $dbu}] $columns $rows $skipped]
