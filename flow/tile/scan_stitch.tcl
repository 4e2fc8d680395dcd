# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Add a port buffer beside a scan pin
# Port buffering ran before the chain existed, when scan_in had no loads and got no buffer.
proc new_port_buffer {port} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [$port getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[$port getName]_buffer"]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Find the net behind scan_in's buffer
set port [$block findBTerm scan_in]
set head [$port getNet]
if {$head eq "NULL"} {
    set head [odb::dbNet_create $block scan_in]
    $port connect $head
}
set loads [$head getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set head [output_net [[lindex $loads 0] getInst] Y]
} elseif {[llength $loads] == 0} {
    set buffer [new_port_buffer $port]
    [$buffer findITerm A] connect $head
    set head [output_net $buffer Y]
} else {
    error "scan_stitch: scan_in already drives [llength $loads] pins"
}

# Find the input of scan_out's buffer
# The RTL ties scan_out low, so the tie is cut away from the buffer or the port.
set port [$block findBTerm scan_out]
set net [$port getNet]
set tail ""
if {$net ne "NULL"} {
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        set tail [[[lindex $pins 0] getInst] findITerm A]
        $tail disconnect
    } else {
        $port disconnect
    }
}
if {$tail eq ""} {
    set buffer [new_port_buffer $port]
    set net [odb::dbNet_create $block scan_out_port]
    $port connect $net
    [$buffer findITerm Y] connect $net
    set tail [$buffer findITerm A]
}

# Follow a flop output through single inverters and buffers
# Returns the one pin that the value finally reaches, or nothing where it spreads or reaches a port.
proc single_load {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        if {![regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} {
            return $load
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return ""
}

# Collect the scan flops with their places
# A flop whose output feeds only the data pin of one other flop may be a synchronizer's first stage, so the chain
# does not end there.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set load [single_load [[$inst findITerm QN] getNet]]
    set single_stage [expr {$load ne "" && [string match SDFH* [[[$load getInst] getMaster] getName]] \
        && [[$load getMTerm] getName] eq "D"}]
    lappend flops [list $x $y $inst $single_stage]
}
if {![llength $flops]} {
    error "scan_stitch: no scan flops"
}

# Walk the flops in columns, up and down
# An even number of columns starts and ends the chain at the south edge, beside the scan pins.
set band $::env(SCAN_BAND_UM)
set xs [lmap flop $flops {lindex $flop 0}]
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set columns [expr {max(2, 2 * int(round(($east - $west) / $band / 2)))}]
set width [expr {($east - $west) / $columns + 1e-6}]
set walk {}
foreach flop $flops {
    lassign $flop x y inst single_stage
    set column [expr {min($columns - 1, int(($x - $west) / $width))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend walk [list $column $along $inst $single_stage]
}
set walk [lsort -real -index 1 $walk]
set walk [lsort -integer -index 0 $walk]

# Move the last flop that may end the chain to the end
set end [expr {[llength $walk] - 1}]
set last $end
while {$last >= 0 && [lindex $walk $last 3]} {
    incr last -1
}
if {$last < 0} {
    error "scan_stitch: the chain holds only single-stage flops"
}
if {$last != $end} {
    set moved [lindex $walk $last]
    set walk [linsert [lreplace $walk $last $last] end $moved]
}
set members [lmap entry $walk {lindex $entry 2}]

# Stitch the chain from scan_in to scan_out
# Every SDFH stage inverts, since QN feeds the next SI, so the chain hands out its shifted data inverted once per flop.
set previous $head
foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
}
$tail connect $previous
puts "scan_stitch: one chain of [llength $members] flops in $columns columns, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
set listing [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $listing "chain 0 [llength $members]"
foreach inst $members {
    puts $listing "  [$inst getName]"
}
close $listing

# Remove tie cells left without loads
# The spare groups' ties stay, since a metal change needs them.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {$loads + [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_stitch: $removed unused tie cells removed"
