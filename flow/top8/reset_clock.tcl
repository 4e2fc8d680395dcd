# Early clock for the core reset synchronizer

# Find the flops that rst_n reaches through buffers alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets [list [[$block findBTerm rst_n] getNet]]
set flops {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        }
    }
}
if {![llength $flops]} {
    error "reset_clock: rst_n reaches no flop through buffers alone"
}

# Hang each such flop on the branch nearest the aim within reach
# The aim is RESET_CLOCK_LEAD_PS before the registers' mean at the fast corner, on a branch within 100 um.
set aim [expr {[mean_clock_arrival clk fast] - $::env(RESET_CLOCK_LEAD_PS)}]
foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    lassign [$clock_pin getAvgXY] found flop_x flop_y
    set best ""
    set best_miss 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        if {abs($x - $flop_x / double($dbu)) + abs($y - $flop_y / double($dbu)) > 100.0} continue
        set load ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set load $iterm
                break
            }
        }
        set miss [expr {abs([clock_arrival [sta::db_to_sta_pin $load] fast] - $aim)}]
        if {$miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    if {$best eq ""} {
        error "reset_clock: no clock branch within 100 um of [$flop getName]"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "reset_clock: %s on %s, clocked %.1f ps before the registers' mean at the fast corner" [$flop getName] \
        [$best getName] [expr {[mean_clock_arrival clk fast] - [clock_arrival [sta::db_to_sta_pin $clock_pin] fast]}]]
}
