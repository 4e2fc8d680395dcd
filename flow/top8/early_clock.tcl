# Clock buffer of its own for a group of registers clocked early

# Hang the clock pins of flops on a new buffer beside them, named name_buffer, driving the net name, and feed the buffer
# from the branch within 100 um whose registers then come nearest lead ps before the registers' mean at the fast
# corner. candidates are the post-CTS script's branch measurements. The buffer and its net are held against the tree's
# later evening and repairs. Returns {flop lead} of each register.
proc early_clock_buffer {flops lead name candidates} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set aim [expr {[mean_clock_arrival clk fast] - $lead}]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [[$flop findITerm CLK] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${name}_buffer]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    global_connect

    # Try each branch within reach that arrives before the aim
    set best ""
    set best_miss 1e9
    foreach candidate $candidates {
        lassign $candidate branch arrival x y
        if {abs($x - $centre_x / double($dbu)) + abs($y - $centre_y / double($dbu)) > 100.0} continue
        if {$arrival > $aim} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $branch
        estimate_parasitics -placement
        set reached [clock_arrival [sta::db_to_sta_pin [[lindex $flops 0] findITerm CLK]] fast]
        if {abs($reached - $aim) < $best_miss} {
            set best $branch
            set best_miss [expr {abs($reached - $aim)}]
        }
    }
    if {$best eq ""} {
        error "early_clock: no clock branch within 100 um of $name arrives before the aim"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set_dont_touch [get_cells ${name}_buffer]
    set_dont_touch [get_nets $name]
    set leads {}
    set mean [mean_clock_arrival clk fast]
    foreach flop $flops {
        set flop_lead [expr {$mean - [clock_arrival [sta::db_to_sta_pin [$flop findITerm CLK]] fast]}]
        lappend leads [list $flop $flop_lead]
        puts [format "early_clock: %s on %s from %s, clocked %.1f ps before the registers' mean at the fast corner" \
            [$flop getName] ${name}_buffer [$best getName] $flop_lead]
    }
    return $leads
}
