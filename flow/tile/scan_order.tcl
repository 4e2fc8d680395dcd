# Scan chain order by clock leaf

set block [ord::get_db_block]

# Follow a net through buffers and inverters, clock cells too, to the scan input or scan output that it feeds
# Returns {input PIN} or {output PORT}, or nothing where the value reaches neither.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_out"} {
                return [list output $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                return [list input $iterm]
            }
            if {[regexp {^(CK)?(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Trace the chain as stitched after placement
lassign [scan_successor [[$block findBTerm scan_in] getNet]] kind pin
if {$kind ne "input"} {
    error "scan_order: scan_in reaches no scan flop"
}
set head [$pin getNet]
set members {}
while {$kind eq "input"} {
    set flop [$pin getInst]
    lappend members $flop
    lassign [scan_successor [[$flop findITerm QN] getNet]] kind pin
    if {$kind eq ""} {
        error "scan_order: the chain stops after [$flop getName]"
    }
}

# End the chain on an early register beside scan_out
# scan_out keeps 15% of the period inside the tile, counted from the registers' mean clock arrival, and stitching
# ended the chain on the register nearest the pin, whatever its clock. Of the registers within SCAN_OUT_REACH_UM of
# the pin, the one whose clock arrives earliest at the slow corner ends the chain instead.
proc scan_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan_order: no rising clk edge reaches [get_full_name $pin]"
    }
    return $late
}
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm scan_out] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set last [lindex $members end]
set chain_end $last
set last_arrival [scan_clock_arrival [sta::db_to_sta_pin [$last findITerm CLK]]]
set end $last
set end_arrival $last_arrival
set near 0
foreach flop $members {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    if {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y) > $::env(SCAN_OUT_REACH_UM)} continue
    incr near
    set arrival [scan_clock_arrival [sta::db_to_sta_pin [$flop findITerm CLK]]]
    if {$arrival < $end_arrival} {
        set end $flop
        set end_arrival $arrival
    }
}
set index [lsearch -exact $members $end]
set members [concat [lreplace $members $index $index] [list $end]]
puts [format "scan_order: the chain ends on %s, clocked at %.1f ps at the slow corner, of %d registers near scan_out (%s at %.1f ps)" \
    [$end getName] $end_arrival $near [$last getName] $last_arrival]

# Group the flops by clock leaf
# Neighbours on one leaf net share their clock edge, so their scan paths need no hold buffers. Leaves keep the order
# in which the chain first reaches them, and the register chosen above stays last.
set last [lindex $members end]
set groups [dict create]
foreach flop [lrange $members 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set members [concat {*}[dict values $groups] [list $last]]

# Stitch the chain again in the new order
set previous $head
foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
}

# Whether a net feeds scan_out and nothing else, through buffers and inverters
proc scan_out_only {net} {
    foreach port [$net getBTerms] {
        if {[$port getName] ne "scan_out"} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || ![scan_out_only [[$inst findITerm Y] getNet]]} {
            return 0
        }
    }
    return 1
}

# Hand scan_out to the new end of the chain
# A buffer or inverter on the old end's net that leads to scan_out moves to the new end only if scan_out is all that
# it feeds. Placement repair may put one buffer between the register and both its functional loads and the port's
# buffer; moving that buffer carried the functional loads to the new end, and the tile's equivalence failed (run
# r49, try 13: rebuffer1314 took row_im[47]'s loads to p_im[0][1]). Such a shared buffer stays, and the port's
# buffer is driven straight from the new end below.
if {$end ne $chain_end} {
    set old_net [[$chain_end findITerm QN] getNet]
    set new_net [[$end findITerm QN] getNet]
    set moved 0
    set shared 0
    foreach port [$old_net getBTerms] {
        if {[$port getName] eq "scan_out"} {
            $port disconnect
            $port connect $new_net
            incr moved
        }
    }
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set out_net [[$inst findITerm Y] getNet]
        if {[lindex [scan_successor $out_net] 0] ne "output"} continue
        if {[scan_out_only $out_net]} {
            $iterm disconnect
            $iterm connect $new_net
            incr moved
        } else {
            incr shared
            puts "scan_order: [$inst getName] feeds scan_out and other loads of [$chain_end getName], and stays"
        }
    }
    if {$moved + $shared != 1} {
        error "scan_order: [expr {$moved + $shared}] ways from [$chain_end getName] to scan_out, 1 expected"
    }
}

# Drive scan_out straight from the end of the chain
# The port's buffer takes its input from the end register itself, beside any buffer that placement repair put
# between them for the register's other loads, and that net is held against repair, which otherwise buffered both
# loads together, or sized the register down, and missed the 15% by a few ps.
set qn_net [[$end findITerm QN] getNet]
set port [$block findBTerm scan_out]
set port_driver [[$port getNet] getFirstOutput]
if {$port_driver ne "NULL" && [regexp {^BUF} [[[$port_driver getInst] getMaster] getName]]} {
    # The port's buffer must feed the port alone, or its other loads would follow it to the end register
    if {[llength [[$port getNet] getITerms]] != 1 || [llength [[$port getNet] getBTerms]] != 1} {
        error "scan_order: [[$port_driver getInst] getName] drives scan_out and other loads"
    }
    set input [[$port_driver getInst] findITerm A]
    if {[$input getNet] ne $qn_net} {
        $input disconnect
        $input connect $qn_net
    }
    set target "its buffer [[$port_driver getInst] getName]"
} else {
    $port disconnect
    $port connect $qn_net
    set target "the port"
}
$qn_net setDoNotTouch 1

# Size the end register and the port's buffer for the pin's load, and hold them
# The strongest scan register and buffer leave about 15 ps of the 15% even where the register's leaf is clocked
# 20 ps after the mean.
$end swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
$end setDoNotTouch 1
if {$port_driver ne "NULL" && [regexp {^BUF} [[[$port_driver getInst] getMaster] getName]]} {
    [$port_driver getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    [$port_driver getInst] setDoNotTouch 1
}
puts "scan_order: the chain's end drives scan_out through $target, register, buffer and net held"

# Remove buffers and inverters left without loads
# Spare cells have no loads on purpose and stay.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}

# Write the chain listing anew
set listing [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $listing "chain 0 [llength $members]"
foreach flop $members {
    puts $listing "  [$flop getName]"
}
close $listing
puts "scan_order: one chain of [llength $members] flops in [dict size $groups] runs of one clock leaf, $removed unloaded buffers removed"
