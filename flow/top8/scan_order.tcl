# Scan chain order by clock leaf, each chain through the top and then one tile

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Follow a net through buffers and inverters, clock cells too, to the scan input, tile or scan output that it feeds
# Returns {input PIN}, {tile PIN} or {output PORT}, or nothing where the value reaches none of them.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return [list output $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                return [list input $iterm]
            }
            if {$pin eq "scan_in" && $master eq "dpd_lane_tile"} {
                return [list tile $iterm]
            }
            if {[regexp {^(CK)?(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Trace the chains as stitched after placement
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [scan_successor [$port getNet]] kind pin
    if {$kind ne "input"} {
        error "scan_order: scan_in\[$chain\] reaches no scan flop"
    }
    set head [$pin getNet]
    set members {}
    while {$kind eq "input"} {
        set flop [$pin getInst]
        lappend members $flop
        lassign [scan_successor [[$flop findITerm QN] getNet]] kind pin
        if {$kind eq ""} {
            error "scan_order: chain $chain stops after [$flop getName]"
        }
    }
    if {$kind ne "tile" || [string map {\\ {}} [[$pin getInst] getName]] ne "u_dpd.g_tiles.g_lane\[$chain\].u_lane"} {
        error "scan_order: chain $chain leaves the top at [$pin getName], not at tile $chain"
    }
    set tile [$pin getInst]
    lassign [scan_successor [[$tile findITerm scan_out] getNet]] kind port
    if {$kind ne "output" || [$port getName] ne "scan_out\[$chain\]"} {
        error "scan_order: tile $chain does not reach scan_out\[$chain\]"
    }
    lappend traced [list $head $members $tile]
}

# Group each chain's flops by clock leaf
# Neighbours on one leaf net share their clock edge, so their scan paths need no hold buffers. Leaves keep the order
# in which the chain first reaches them, and the last flop stays last, since stitching chose it to end the segment.
set order {}
set links 0
foreach entry $traced {
    lassign $entry head members tile
    set last [lindex $members end]
    set groups [dict create]
    foreach flop [lrange $members 0 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    lappend order [list $head [concat {*}[dict values $groups] [list $last]] $tile]
    incr links [dict size $groups]
}

# Stitch the top's segments again in the new order
foreach entry $order {
    lassign $entry head members tile
    set previous $head
    foreach flop $members {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
}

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
set chain 0
foreach entry $order {
    lassign $entry head members tile
    puts $listing "chain $chain [llength $members] [$tile getName]"
    foreach flop $members {
        puts $listing "  [$flop getName]"
    }
    incr chain
}
close $listing
puts "scan_order: $chains chains in $links runs of one clock leaf, each ending in its tile, $removed unloaded buffers removed"
