# Clock of the registers behind the input ports

# Registers that an input port reaches through buffers alone
# An input's minimum delay of 0 counts from the registers' mean clock arrival, so a register clocked later than the
# mean needs that much more hold delay on its port path (finding 30: scan_in[4] reached a flop clocked 41 ps late).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_registers {port} {
    set nets [list [$port getNet]]
    set flops {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] in {D SI}} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# A register on the free tree, not behind a clock gate
proc ungated {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Hang each register off the mean on the branch nearest the mean within reach
# Registers within PORT_CLOCK_WINDOW_PS of the mean at the fast corner stay where they are, and so do those behind a
# clock gate, whose branch is the gate's, and those that clk does not clock in functional mode (the APB registers at
# the head of a scan chain, on apb_pclk). A branch takes at most 16 such registers.
set mean [mean_clock_arrival clk fast]
set slow_mean [mean_clock_arrival clk slow]

# Worst slew at a pin over both corners and edges
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# The tree's worst slew at a register's clock pin before the moves
estimate_parasitics -placement
set tree_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set tree_slew [expr {max($tree_slew, [pin_slew $pin])}]
}
set window $::env(PORT_CLOCK_WINDOW_PS)
set branch_loads [dict create]
set kept 0
set gated 0
set other_clock 0
set moved {}
foreach name $::env(PORT_CLOCK_PORTS) {
    foreach port [get_ports $name] {
        foreach flop [port_registers [$block findBTerm [get_name $port]]] {
            set clock_pin [$flop findITerm CLK]
            if {[catch {clock_arrival [sta::db_to_sta_pin $clock_pin] fast} arrival]} {
                incr other_clock
                continue
            }
            set offset [expr {$arrival - $mean}]
            if {abs($offset) <= $window} {
                incr kept
                continue
            }
            if {![ungated $flop]} {
                incr gated
                puts [format "port_clock: %s behind %s stays %+.1f ps from the mean, behind a clock gate" \
                    [$flop getName] [get_name $port] $offset]
                continue
            }
            lassign [$clock_pin getAvgXY] found flop_x flop_y
            set best ""
            set best_miss 1e9
            foreach candidate $candidates {
                lassign $candidate net arrival x y
                if {abs($x - $flop_x / double($dbu)) + abs($y - $flop_y / double($dbu)) > 100.0} continue
                if {[dict exists $branch_loads [$net getName]] && [dict get $branch_loads [$net getName]] >= 16} continue
                set load ""
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        set load $iterm
                        break
                    }
                }
                set miss [expr {abs([clock_arrival [sta::db_to_sta_pin $load] fast] - $mean)}]
                if {$miss < $best_miss} {
                    set best $net
                    set best_miss $miss
                }
            }
            if {$best eq "" || $best_miss >= abs($offset)} {
                puts [format "port_clock: %s behind %s stays %+.1f ps from the mean, no nearer branch within 100 um" \
                    [$flop getName] [get_name $port] $offset]
                continue
            }
            set old_net [$clock_pin getNet]
            set offset_slow [expr {[clock_arrival [sta::db_to_sta_pin $clock_pin] slow] - $slow_mean}]
            $clock_pin disconnect
            $clock_pin connect $best
            dict incr branch_loads [$best getName]
            lappend moved [list $flop $offset [get_name $port] $old_net $offset_slow]
        }
    }
}
estimate_parasitics -placement

# Take back the moves that left a register further from the mean
# A branch's arrival is measured at its first load before the move, and the registers hung on it, with their wires,
# make it later: with release 2.0's pins held, 21 capture registers 10 to 28 ps late came out 35 to 37 ps late on
# one branch (run r49). Each register whose branch left it no nearer the mean goes back to its own net.
set kept_moves {}
set taken_back 0
# The move is judged at both corners: hung at FF within the window, capture registers came out 30 ps early at SS
# (run r49, try 11). A move stays if it brings the register nearer the mean at FF and leaves it no further from the
# mean at SS than before or than the window.
# A branch's slew is judged too: 15 capture registers hung on one branch that also fed seven clock buffers gave it
# 127 ps at its loads in this estimate at SS, against at most 54 ps on every other branch of the tree, and 67 ps
# against the sign-off's clock slew limit of 60 ps at TT once routed (run r49, try 12). A branch whose worst slew
# after the moves exceeds the tree's worst at a register's clock pin before them gives all its moved registers back.
set branch_slew [dict create]
foreach entry $moved {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    if {[dict exists $branch_slew [$net getName]]} continue
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst_slew [expr {max($worst_slew, [pin_slew [sta::db_to_sta_pin $iterm]])}]
        }
    }
    dict set branch_slew [$net getName] $worst_slew
    if {$worst_slew > $tree_slew} {
        puts [format "port_clock: branch %s at %.1f ps of slew after the moves, over the tree's %.1f ps before them" \
            [$net getName] $worst_slew $tree_slew]
    }
}
foreach entry $moved {
    lassign $entry flop before port old_net before_slow
    set pin [sta::db_to_sta_pin [$flop findITerm CLK]]
    set after [expr {[clock_arrival $pin fast] - $mean}]
    set after_slow [expr {[clock_arrival $pin slow] - $slow_mean}]
    set slew [dict get $branch_slew [[[$flop findITerm CLK] getNet] getName]]
    if {abs($after) >= abs($before) || abs($after_slow) > max(abs($before_slow), $window) || $slew > $tree_slew} {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $old_net
        incr taken_back
        puts [format "port_clock: %s behind %s back on its own branch at %+.1f ps (SS %+.1f), the move gave %+.1f ps (SS %+.1f) and %.1f ps of slew" \
            [$flop getName] $port $before $before_slow $after $after_slow $slew]
    } else {
        lappend kept_moves $entry
    }
}
set moved $kept_moves
if {$taken_back} {
    estimate_parasitics -placement
}

# Report the registers that moved
set worst 0.0
foreach entry $moved {
    lassign $entry flop before port
    set after [expr {[clock_arrival [sta::db_to_sta_pin [$flop findITerm CLK]] fast] - [mean_clock_arrival clk fast]}]
    set worst [expr {max($worst, abs($after))}]
    puts [format "port_clock: %s behind %s from %+.1f to %+.1f ps of the mean on %s" [$flop getName] $port $before \
        $after [[[$flop findITerm CLK] getNet] getName]]
}

# Clock the sequencer's state early
# The state registers and three flags of the sequencer start the deepest paths of the top, through the command decode into the scalar unit's shift
# amounts (about 750 ps of logic at the slow corner), which the tree with a skew bound of 25 ps no longer pays for by
# clocking their ends late. As in the four-lane block's ECO, they are clocked EARLY_CLOCK_LEAD_PS ahead of the
# registers' mean at the fast corner. Hung on the nearest existing branch, they came out 2 to 26 ps ahead after the
# tree and at the mean on routed wires, the branch's edge at 88 ps from its added wire (run r49). They therefore get a
# clock buffer of their own beside them, fed from the branch within 100 um that brings them nearest the aim, and held
# against the tree's later evening.
set early_flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set early 0
    foreach pattern $::env(EARLY_CLOCK_REGISTERS) {
        if {[string match $pattern $name]} {
            set early 1
        }
    }
    if {!$early} continue
    if {![ungated $inst]} {
        puts "port_clock: [$inst getName] is behind a clock gate and keeps its clock"
        continue
    }
    lappend early_flops $inst
}
if {[llength $early_flops]} {
    source [file join $::env(TOP8_FLOW_DIR) early_clock.tcl]
    early_clock_buffer $early_flops $::env(EARLY_CLOCK_LEAD_PS) cts_early_state $candidates
}

puts [format "port_clock: %d port registers within %.0f ps of the mean at the fast corner, %d moved (now within %.1f ps), %d behind clock gates, %d on another clock" \
    $kept $window [llength $moved] $worst $gated $other_clock]
