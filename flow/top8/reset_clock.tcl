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
source [file join $::env(TOP8_FLOW_DIR) early_clock.tcl]
early_clock_buffer $flops $::env(RESET_CLOCK_LEAD_PS) cts_early_reset $candidates
