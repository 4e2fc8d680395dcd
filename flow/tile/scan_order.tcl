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

# Group the flops by clock leaf
# Neighbours on one leaf net share their clock edge, so their scan paths need no hold buffers. Leaves keep the order
# in which the chain first reaches them, and the last flop stays last, since stitching chose it to end the chain.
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
