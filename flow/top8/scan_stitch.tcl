# Scan chain stitching by location, each chain through the top and then one tile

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

# A register clocked from the clk port through buffers, inverters and clock gates alone
proc on_clk {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [expr {[$port getName] eq "clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# Find the tiles and their scan pins
set sep {[./]}
set idx {\\?\[(\d+)\\?\]}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpd_lane_tile"} continue
    if {![regexp "^u_dpd${sep}g_tiles${sep}g_lane${idx}${sep}u_lane\$" [$inst getName] -> lane]} {
        error "scan_stitch: tile [$inst getName] has no lane number"
    }
    dict set tiles $lane $inst
}
if {[dict size $tiles] != $chains} {
    error "scan_stitch: [dict size $tiles] tiles for $chains chains"
}

# Collect the top's scan flops with their places
# A flop whose output feeds only the data pin of one other flop may be a synchronizer's first stage, so no top
# segment ends there.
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
puts "scan_stitch: $count scan flops of the top into $chains chains, each ending in its lane's tile"

# Split the top's flops into eight segments of equal count
# Four strips of equal count run west to east, and each strip splits at its middle flop in y: the northern half
# feeds tile K of the north row, the southern half tile 7 - K of the south row, the tile beside it.
set sizes {}
for {set segment 0} {$segment < $chains} {incr segment} {
    lappend sizes [expr {($segment + 1) * $count / $chains - $segment * $count / $chains}]
}
set flops [lsort -real -index 0 $flops]
set segments [dict create]
set first 0
for {set strip 0} {$strip < $chains / 2} {incr strip} {
    set south_size [lindex $sizes [expr {2 * $strip}]]
    set north_size [lindex $sizes [expr {2 * $strip + 1}]]
    set members [lsort -real -index 1 [lrange $flops $first [expr {$first + $south_size + $north_size - 1}]]]
    dict set segments [expr {$chains - 1 - $strip}] [lrange $members 0 [expr {$south_size - 1}]]
    dict set segments $strip [lrange $members $south_size end]
    incr first [expr {$south_size + $north_size}]
}

# Order each segment in bands, the band nearest its tile's scan input last
# Bands run east and west in turn, and the last one runs towards the tile's pin.
set band $::env(SCAN_BAND_UM)
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [dict get $tiles $chain]
    lassign [[$tile findITerm scan_in] getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set pin_y [expr {double($pin_y) / $dbu}]
    set pin_band [expr {int(floor($pin_y / $band))}]
    set entries {}
    foreach flop [dict get $segments $chain] {
        lassign $flop x y inst single_stage
        set row [expr {int(floor($y / $band))}]
        lappend entries [list [expr {abs($row - $pin_band)}] $row $x $inst $single_stage]
    }
    set rows [lsort -integer -decreasing -unique [lmap entry $entries {lindex $entry 0}]]
    set last [expr {[llength $rows] - 1}]
    set xs [lmap entry $entries {lindex $entry 2}]
    set last_east [expr {$pin_x > ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set strip {}
    foreach entry $entries {
        lassign $entry distance row x inst single_stage
        set rank [lsearch -exact $rows $distance]
        set east [expr {($last - $rank) % 2 == 0 ? $last_east : !$last_east}]
        lappend strip [list $rank $row [expr {$east ? $x : -$x}] $inst $single_stage]
    }
    set strip [lsort -real -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]
    set strip [lsort -integer -index 0 $strip]

    # Move the last flop that may end a segment to the end
    set end [expr {[llength $strip] - 1}]
    set tail $end
    while {$tail >= 0 && [lindex $strip $tail 4]} {
        incr tail -1
    }
    if {$tail < 0} {
        error "scan_stitch: segment $chain holds only single-stage flops"
    }
    if {$tail != $end} {
        set moved [lindex $strip $tail]
        set strip [linsert [lreplace $strip $tail $tail] end $moved]
    }
    # Start the segment on a register of clk
    # scan_in's minimum delay counts from the mean arrival of clk, and an APB register that the test clock mux
    # clocks in shift mode stands behind a tree of its own, which made the port's hold path long (finding 30).
    set members [lmap entry $strip {lindex $entry 3}]
    set head [lsearch -exact [lmap inst $members {on_clk $inst}] 1]
    if {$head < 0} {
        error "scan_stitch: segment $chain holds no register of clk"
    }
    if {$head > 0} {
        set first [lindex $members $head]
        set members [linsert [lreplace $members $head $head] 0 $first]
    }
    lappend order $members
}

# Stitch each chain from scan_in through the top's segment and its tile to scan_out
# The RTL ties each tile's scan_in low and leaves its scan_out open, so the tie is cut away here.
set listing [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
set chain 0
foreach members $order {
    set tile [dict get $tiles $chain]
    set previous [scan_in_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set tile_in [$tile findITerm scan_in]
    if {[$tile_in getNet] ne "NULL"} {
        $tile_in disconnect
    }
    $tile_in connect $previous
    set tile_out [$tile findITerm scan_out]
    set net [$tile_out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [port_based_name "scan_out\[$chain\]" tile]]
        $tile_out connect $net
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        error "scan_stitch: [$tile getName] already drives [$net getName] from scan_out"
    }
    [scan_out_pin "scan_out\[$chain\]"] connect $net
    puts "scan_stitch: chain $chain, [llength $members] top flops from [[lindex $members 0] getName] to [[lindex $members end] getName], then [$tile getName]"
    puts $listing "chain $chain [llength $members] [$tile getName]"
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
    if {[string match spare_* [$inst getName]] || [string match u_dpd.u_apb_regs.u_metal_revision.u_* [$inst getName]]} continue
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
