# Clock gate copies for spread registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell [expr {round($::env(CLOCK_GATE_REACH_UM) * $dbu)}]

# Copy each gate whose registers spread over more than one cell of the grid
# Synthesis gives each enable one gate, and in the spine the registers that share an enable can stand 400 um apart,
# which leaves the tree builder a gated branch it cannot balance. Each grid cell's registers get a copy of the gate
# with the same clock, enable and test enable, placed among them. A gate that clocks an SRAM is left alone.
set gates 0
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set groups [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set groups {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {$x / $cell}] [expr {$y / $cell}]" $iterm
    }
    if {[dict size $groups] < 2} continue
    incr gates

    # Keep the largest group on the gate itself
    set ranked [lsort -integer -decreasing -index 0 [lmap key [dict keys $groups] {list [llength [dict get $groups $key]] $key}]]
    set keys [lmap entry $ranked {lindex $entry 1}]
    set index 0
    foreach key [lrange $keys 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        set loads [dict get $groups $key]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
global_connect
puts [format "gate_split: %d clock gates copied %d times, one copy for each %.0f um cell of their registers" \
    $gates $copies $::env(CLOCK_GATE_REACH_UM)]
