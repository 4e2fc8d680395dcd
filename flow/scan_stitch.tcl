# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Name a new object after a port, without brackets
# A bracket in a name of the flow's own would be read back from the DEF as a bus index, and parasitics would miss it.
proc port_based_name {port_name suffix} {
    return "[string map {[ _ ] {}} $port_name]_$suffix"
}

# Add a port buffer beside a scan pin
# Port buffering ran before the chains existed, when scan_in had no loads and got no buffer.
proc new_port_buffer {port} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [$port getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] [port_based_name [$port getName] buffer]]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Find the net behind a scan input's buffer
proc scan_in_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [output_net [[lindex $loads 0] getInst] Y]
    }
    if {[llength $loads] != 0} {
        error "scan_stitch: $name already drives [llength $loads] pins"
    }
    set buffer [new_port_buffer $port]
    [$buffer findITerm A] connect $net
    return [output_net $buffer Y]
}

# Find the input of a scan output's buffer
# The RTL ties scan_out low, so the tie is cut away from the buffer or the port.
proc scan_out_pin {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        set pins [$net getITerms]
        if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
            set input [[[lindex $pins 0] getInst] findITerm A]
            $input disconnect
            return $input
        }
        $port disconnect
    }
    set buffer [new_port_buffer $port]
    set net [odb::dbNet_create $block [port_based_name $name port]]
    $port connect $net
    [$buffer findITerm Y] connect $net
    return [$buffer findITerm A]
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
# A flop whose output feeds only the data pin of one other flop may be a synchronizer's first stage, so no chain ends there.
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
set count [llength $flops]
if {$count < $chains} {
    error "scan_stitch: only $count scan flops for $chains chains"
}
puts "scan_stitch: $count scan flops into $chains chains"

# Cut the die into strips of equal flop count
# Each strip is one chain, walked in bands from north to south, so every chain ends near the scan pins.
set band $::env(SCAN_BAND_UM)
set flops [lsort -real -index 0 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y inst single_stage
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend strip [list [expr {-$row}] $along $inst $single_stage]
    }
    set strip [lsort -real -index 1 $strip]
    set strip [lsort -integer -index 0 $strip]

    # Move the last flop that may end a chain to the end
    set end [expr {[llength $strip] - 1}]
    set tail $end
    while {$tail >= 0 && [lindex $strip $tail 3]} {
        incr tail -1
    }
    if {$tail < 0} {
        error "scan_stitch: chain $chain holds only single-stage flops"
    }
    if {$tail != $end} {
        set moved [lindex $strip $tail]
        set strip [linsert [lreplace $strip $tail $tail] end $moved]
    }
    lappend order [lmap entry $strip {lindex $entry 2}]
}

# Stitch each chain from scan_in to scan_out
# Every SDFH stage inverts, since QN feeds the next SI, so a chain hands out its shifted data inverted once per flop.
set listing [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
set chain 0
foreach members $order {
    set previous [scan_in_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    [scan_out_pin "scan_out\[$chain\]"] connect $previous
    puts "scan_stitch: chain $chain, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    puts $listing "chain $chain [llength $members]"
    foreach inst $members {
        puts $listing "  [$inst getName]"
    }
    incr chain
}
close $listing

# Remove tie cells left without loads
# The spare groups' ties and the metal revision's high ties are left, since a metal change needs them.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] || [string match u_apb_regs.u_metal_revision.u_* [$inst getName]]} continue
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
