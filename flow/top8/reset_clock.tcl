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

# Hang the flops on a clock buffer of their own
# The aim is RESET_CLOCK_LEAD_PS before the registers' mean at the fast corner. Hung on the nearest existing branch the
# first stage came out 10 to 16 ps ahead, and with release 2.0's pins held 13 ps after the mean once routed, which left
# its hold in shift mode at +4.7 ps at FF that no hold buffer could raise without breaking the functional bound
# (run r49). A buffer of its own beside it, fed from the branch that brings it nearest the aim, as for the sequencer.
# The post-CTS script offers only branches that feed other tree cells. Beside the pin the nearest of those brought the
# first stage 16.6 ps ahead, 18.7 ps once routed, which left rst_n's shift hold at FF at +9.4 ps in the top's sign-off
# and -3.2 ps in the flat timing of both levels, whose mean counts the tiles' earlier registers too (runs r55, r56).
# The free tree's leaves are offered as well, at their driver, so that a leaf beside the pin can feed the buffer: on
# run r55's global routes one 21.5 um away brought the first stage 38 ps ahead. SRAM feeds and held nets are not
# offered, since their arrivals are aimed on their own.
source [file join $::env(TOP8_FLOW_DIR) early_clock.tcl]
set reset_candidates $candidates
set offered [lmap candidate $candidates {[lindex $candidate 0] getName}]
set free_nets [list [[$block findBTerm clk] getNet]]
for {set next 0} {$next < [llength $free_nets]} {incr next} {
    foreach iterm [[lindex $free_nets $next] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lappend free_nets $net
        if {[$net getName] in $offered || [string match sram_clock* [$net getName]] || [$net isDoNotTouch]} continue
        lassign [$output getAvgXY] found x y
        lappend reset_candidates [list $net [clock_arrival [sta::db_to_sta_pin $output] fast] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
puts "reset_clock: [llength $candidates] branches and [expr {[llength $reset_candidates] - [llength $candidates]}] leaves offered"
early_clock_buffer $flops $::env(RESET_CLOCK_LEAD_PS) cts_early_reset $reset_candidates
