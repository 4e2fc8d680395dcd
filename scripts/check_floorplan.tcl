# Floorplan and scan check

set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}

proc pass {text} {
    puts "ok: $text"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the flow settings
# Every line is a make assignment, a comment or blank. Anything else stops the check.
proc read_settings {path} {
    set settings {}
    set number 0
    set file [open $path]
    foreach line [split [read $file] \n] {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {![regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*(?::=|\?=|\+=|=)\s*(.*?)\s*$} $line -> name value]} {
            close $file
            error "$path:$number is no assignment: $line"
        }
        dict set settings $name $value
    }
    close $file
    return $settings
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "the settings give no $name"
    }
    return [dict get $settings $name]
}

# Follow a net through buffers and inverters
# Returns the pins and ports that the value reaches past them, and the nets on the way.
proc reached {net} {
    set pins {}
    set ports {}
    set passed {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        lappend passed $net
        lappend ports {*}[$net getBTerms]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports $passed]
}

# Follow a net through buffers and inverters, clock cells among them, counting the inversions
# Returns the pins that the value reaches past them, each with 0 where it arrives true and 1 where inverted.
proc reached_polarity {net} {
    set pins [dict create]
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(CK)?BUF} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(CK)?INV} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $inverted}]]
            } else {
                dict set pins "$inst [[$iterm getMTerm] getName]" $inverted
            }
        }
    }
    return $pins
}

proc check {} {
    global settings failures env

    # Read the layout
    set settings [read_settings $env(CHECK_SETTINGS)]
    foreach lef $env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $env(CHECK_DEF)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    puts "check_floorplan: [llength [$block getInsts]] instances in $env(CHECK_DEF)"

    # Core from the rows
    set rows [$block getRows]
    if {![llength $rows]} {
        error "the layout has no rows"
    }
    set core_lx 1e12
    set core_ly 1e12
    set core_ux -1e12
    set core_uy -1e12
    foreach row $rows {
        set box [$row getBBox]
        set core_lx [expr {min($core_lx, [um [$box xMin]])}]
        set core_ly [expr {min($core_ly, [um [$box yMin]])}]
        set core_ux [expr {max($core_ux, [um [$box xMax]])}]
        set core_uy [expr {max($core_uy, [um [$box yMax]])}]
    }
    set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    set die [$block getDieArea]
    set die_lx [um [$die xMin]]
    set die_ly [um [$die yMin]]
    set die_ux [um [$die xMax]]
    set die_uy [um [$die yMax]]
    puts [format "check_floorplan: core %.2f x %.2f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

    # Routing layers
    set lowest [setting MIN_ROUTING_LAYER]
    set highest [setting MAX_ROUTING_LAYER]
    set low_level [[$tech findLayer $lowest] getRoutingLevel]
    set high_level [[$tech findLayer $highest] getRoutingLevel]
    if {$low_level >= 1 && $high_level <= 7 && $low_level <= $high_level} {
        pass "signal routing on $lowest to $highest, within M1 to M7"
    } else {
        fail "signal routing on $lowest to $highest leaves M1 to M7"
    }

    # Utilization of cells, taps and macros
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } else {
            set cell_area [expr {$cell_area + $area}]
            lappend cells $inst
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set target [setting CORE_UTILIZATION_TARGET]
    set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), target %s%%" $utilization $cell_area $macro_area $target]
    if {$utilization >= $target - 5 && $utilization <= $target + 12} {
        pass $text
    } else {
        fail "$text, outside $target-5 to $target+12%"
    }

    # Find the SRAMs
    set sep {[./]}
    set idx {\\?\[(\d+)\\?\]}
    set basis {}
    set south {}
    set roles {}
    foreach inst $macros {
        set name [$inst getName]
        if {[regexp "g_lane${idx}${sep}u_lane${sep}g_delay${idx}${sep}u_basis_(\[ab\])${sep}u_macro\$" $name -> lane delay side]} {
            lappend basis [list $lane $delay $side $inst]
        } elseif {[regexp "(u_capture|u_vector_store|u_weight_store)${sep}u_(\\w+)${sep}u_macro\$" $name -> unit part]} {
            lappend south $inst
            dict set roles $inst $unit
        } else {
            fail "macro $name belongs to no SRAM group"
        }
    }
    if {[llength $basis] != 16 || [llength $south] != 7} {
        fail "found [llength $basis] basis SRAMs and [llength $south] others, expected 16 and 7"
        return
    }

    # Manufacturing grid, halos and overlaps
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set bad {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend bad "[$inst getName] off the grid"
        }
        if {[$inst getHalo] eq "NULL"} {
            lappend bad "[$inst getName] without a halo"
        }
        if {![$inst isFixed]} {
            lappend bad "[$inst getName] not fixed"
        }
        if {[um [$box xMin]] < $core_lx - 0.001 || [um [$box yMin]] < $core_ly - 0.001
            || [um [$box xMax]] > $core_ux + 0.001 || [um [$box yMax]] > $core_uy + 0.001} {
            lappend bad "[$inst getName] sticks out of the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {$first eq $second} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend bad "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $bad]} {
        fail "macros: [join [lrange $bad 0 4] {; }]"
    } else {
        pass "23 macros fixed inside the core, on the manufacturing grid, with halos and without overlaps"
    }

    # Basis row on the north edge, in lane order, A R180 and B MX
    set lanes [llength [lsort -unique [lmap entry $basis {lindex $entry 0}]]]
    set delays [expr {8 / $lanes}]
    set ordered {}
    foreach entry $basis {
        lassign $entry lane delay side inst
        lappend ordered [list [expr {$delays * $lane + $delay}] $side $inst]
    }
    set ordered [lsort -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set bad {}
    set edge -1e12
    foreach entry $ordered {
        lassign $entry column side inst
        set box [$inst getBBox]
        set expected [expr {$side eq "a" ? "R180" : "MX"}]
        if {[$inst getOrient] ne $expected} {
            lappend bad "[$inst getName] is [$inst getOrient], not $expected"
        }
        if {abs([um [$box yMax]] - $core_uy) > 0.5} {
            lappend bad "[$inst getName] is off the north edge"
        }
        if {[um [$box xMin]] <= $edge} {
            lappend bad "[$inst getName] is out of lane order"
        }
        set edge [um [$box xMin]]
    }
    set first_box [[lindex $ordered 0 2] getBBox]
    if {abs([um [$first_box xMin]] - $core_lx) > 0.5} {
        lappend bad "the basis row is not flush with the west core edge"
    }
    if {[llength $bad]} {
        fail "basis row: [join [lrange $bad 0 4] {; }]"
    } else {
        pass "basis row: 16 SRAMs of $lanes lanes on the north edge, in lane order, A R180 and B MX, flush west"
    }

    # South row: capture west, vector store at the centre, weight store east
    set bad {}
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south]
    set center [expr {($core_lx + $core_ux) / 2.0}]
    set sides {}
    foreach inst $by_x {
        set box [$inst getBBox]
        if {abs([um [$box yMin]] - $core_ly) > 0.5} {
            lappend bad "[$inst getName] is off the south edge"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend bad "[$inst getName] is [$inst getOrient], with its control pins away from the logic"
        }
        lappend sides [expr {[um [$box xMax]] <= $center ? "west" : ([um [$box xMin]] >= $center ? "east" : "centre")}]
    }
    set units [lmap inst $by_x {dict get $roles $inst}]
    if {$units ne {u_capture u_capture u_vector_store u_vector_store u_vector_store u_vector_store u_weight_store}} {
        lappend bad "west to east the row holds $units"
    }
    if {[lrange $sides 2 5] ne {west west east east}} {
        lappend bad "the vector store does not stand two either side of the centre"
    }
    if {[llength $bad]} {
        fail "south row: [join [lrange $bad 0 4] {; }]"
    } else {
        pass "south row: capture pair west, vector store either side of the centre, weight store east, control pins north"
    }

    # Narrow row segments in both macro bands
    # A segment under the limit, after halos, is covered by hard placement blockages and holds no cell.
    set narrow [setting NARROW_ROW_UM]
    set halo [setting MACRO_HALO_UM]
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
            lappend blockages [$blockage getBBox]
        }
    }
    set segments 0
    set bad {}
    foreach band [list [lmap entry $ordered {lindex $entry 2}] $south] {
        set band_ly [expr {max($core_ly, [tcl::mathfunc::min {*}[lmap inst $band {um [[$inst getBBox] yMin]}]])}]
        set band_uy [expr {min($core_uy, [tcl::mathfunc::max {*}[lmap inst $band {um [[$inst getBBox] yMax]}]])}]
        set edges [list [list $core_lx 0]]
        foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $band] {
            lappend edges [list [um [[$inst getBBox] xMin]] 1] [list [um [[$inst getBBox] xMax]] 1]
        }
        lappend edges [list $core_ux 0]
        foreach {left right} $edges {
            lassign $left x1 halo1
            lassign $right x2 halo2
            set usable [expr {$x2 - $x1 - ($halo1 + $halo2) * $halo}]
            if {$x2 - $x1 < 0.01 || $usable >= $narrow} continue
            incr segments
            set covered 0.0
            foreach box $blockages {
                if {[um [$box yMin]] <= $band_ly + 0.01 && [um [$box yMax]] >= $band_uy - 0.01} {
                    set covered [expr {$covered + max(0.0, min($x2, [um [$box xMax]]) - max($x1, [um [$box xMin]]))}]
                }
            }
            if {$covered < $x2 - $x1 - 0.01} {
                lappend bad [format "segment at x %.2f um, %.2f um wide, y %.2f to %.2f um, is not blocked" $x1 [expr {$x2 - $x1}] $band_ly $band_uy]
            }
            foreach inst $cells {
                set box [$inst getBBox]
                if {[um [$box xMin]] < $x2 && [um [$box xMax]] > $x1 && [um [$box yMin]] < $band_uy && [um [$box yMax]] > $band_ly} {
                    lappend bad [format "%s stands in the segment at x %.2f um" [$inst getName] $x1]
                    break
                }
            }
        }
    }
    if {[llength $bad]} {
        fail "narrow rows: [join [lrange $bad 0 4] {; }]"
    } else {
        pass "narrow rows: $segments segments under $narrow um blocked and empty"
    }

    # Pin sides
    set band_ly [tcl::mathfunc::max {*}[lmap inst $south {um [[$inst getBBox] yMax]}]]
    set band_uy [tcl::mathfunc::min {*}[lmap entry $basis {um [[[lindex $entry 3] getBBox] yMin]}]]
    set die_center [expr {($die_lx + $die_ux) / 2.0}]
    set reach [expr {[setting SOUTH_PIN_GAP_UM] / 2.0}]
    set bad {}
    set counted 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[[$port getNet] getSigType] in {POWER GROUND}} continue
        set pins [$port getBPins]
        if {![llength $pins]} {
            lappend bad "$name has no pin"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set x [um [$box xCenter]]
        set y [um [$box yCenter]]
        set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > 7} {
            lappend bad "$name is on [$layer getName]"
        }
        if {abs([um [$box xMin]] - $die_lx) < 0.01} {
            set side west
        } elseif {abs([um [$box xMax]] - $die_ux) < 0.01} {
            set side east
        } elseif {abs([um [$box yMin]] - $die_ly) < 0.01} {
            set side south
        } else {
            set side north
        }
        if {[string match cap_* $name]} {
            set want west
        } elseif {[regexp {^(res|wgt)_} $name]} {
            set want east
        } else {
            set want south
        }
        incr counted
        if {$side ne $want} {
            lappend bad "$name is on the $side edge, not the $want"
        } elseif {$want ne "south" && ($y < $band_ly || $y > $band_uy)} {
            lappend bad [format "%s at y %.2f um is outside the band between the macro rows" $name $y]
        } elseif {$want eq "south" && abs($x - $die_center) > $reach} {
            lappend bad [format "%s at x %.2f um is not near the centre" $name $x]
        }
    }
    if {[llength $bad]} {
        fail "pins: [join [lrange $bad 0 4] {; }]"
    } else {
        pass "pins: $counted signal pins, capture west, residual and weights east, APB, clocks, resets and scan south"
    }

    # Scan chains
    set chains [setting SCAN_CHAINS]
    set seen {}
    set scan_nets {}
    set lengths {}
    set bad {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            lappend bad "scan_in\[$chain\] is missing"
            continue
        }
        set net [$port getNet]
        set length 0
        set last ""
        while 1 {
            lassign [reached $net] pins ports passed
            foreach item $passed {
                dict set scan_nets $item 1
            }
            set next {}
            foreach pin $pins {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    lappend next $pin
                }
            }
            set outs {}
            foreach out $ports {
                if {[string match scan_out* [$out getName]]} {
                    lappend outs [$out getName]
                }
            }
            if {[llength $next] + [llength $outs] != 1} {
                lappend bad "chain $chain forks or stops after $length flops"
                break
            }
            if {[llength $outs]} {
                if {[lindex $outs 0] ne "scan_out\[$chain\]"} {
                    lappend bad "chain $chain ends at [lindex $outs 0]"
                }
                break
            }
            set flop [[lindex $next 0] getInst]
            if {[dict exists $seen $flop]} {
                lappend bad "chain $chain passes [$flop getName] twice"
                break
            }
            dict set seen $flop 1
            incr length
            set last $flop
            set net [[$flop findITerm QN] getNet]
        }
        lappend lengths $length

        # Keep synchronizer stages off the chain end
        if {$last ne ""} {
            lassign [reached [[$last findITerm QN] getNet]] pins ports
            set data {}
            foreach pin $pins {
                if {[[$pin getMTerm] getName] ne "SI"} {
                    lappend data $pin
                }
            }
            if {[llength $data] == 1 && [[[lindex $data 0] getMTerm] getName] eq "D"
                && [string match SDFH* [[[[lindex $data 0] getInst] getMaster] getName]]} {
                lappend bad "chain $chain ends on [$last getName], which feeds one flop alone like a synchronizer stage"
            }
        }
    }

    # Count the flops left out of the chains
    # Spare flops are not counted, because their clocks are tied low and they have no function until a metal
    # revision connects them.
    set plain 0
    set scan 0
    set spares 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan
            if {![dict exists $seen $inst]} {
                lappend bad "[$inst getName] is in no chain"
            }
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
            if {[string match spare_* [$inst getName]]} {
                incr spares
            } else {
                incr plain
            }
        }
    }
    if {$plain} {
        lappend bad "$plain flops are no scan flops"
    }
    if {[llength $lengths] == $chains && $scan} {
        set mean [expr {double($scan) / $chains}]
        set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
        if {$spread > 3.0} {
            lappend bad [format "chain lengths %s spread %.1f%% from their mean" $lengths $spread]
        }
    }
    if {[llength $bad]} {
        fail "scan: [join [lrange $bad 0 4] {; }]"
    } else {
        pass "scan: $chains chains of $lengths flops, every flop a scan flop but $spares spare flops,\
            which stay off the chains because their clocks are tied low and they have no function until a metal revision connects them"
    }

    # Test enables of scan flops and clock gates
    # Each takes scan_en through buffers and pairs of inverters, or its registers would not shift.
    set bad {}
    set enabled [dict create]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        lappend bad "scan_en is missing"
    } else {
        set enabled [reached_polarity [$port getNet]]
    }
    set flops 0
    set gates 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
        } elseif {[string match ICG* $master]} {
            incr gates
        } else {
            continue
        }
        if {![dict exists $enabled "$inst SE"]} {
            lappend bad "[$inst getName] takes its SE from elsewhere than scan_en"
        } elseif {[dict get $enabled "$inst SE"]} {
            lappend bad "[$inst getName] takes scan_en inverted"
        }
    }
    if {[llength $bad]} {
        fail "test enables: [llength $bad] of [expr {$flops + $gates}] off scan_en, such as [join [lrange $bad 0 4] {; }]"
    } else {
        pass "test enables: $flops scan flops and $gates clock gates on scan_en"
    }

    # Spare groups
    # Each group holds these cells, with every input on the group's own low or high tie net.
    set group_cells {
        inv0 INVx2 low
        inv1 INVx2 low
        buf BUFx4 low
        nand0 NAND2x1 high
        nand1 NAND2x1 high
        nor0 NOR2x1 low
        nor1 NOR2x1 low
        aoi AOI22x1 high
        oai OAI22x1 low
        xor XOR2x1 low
        dff DFFHQNx1 low
        tiehi TIEHIx1 {}
        tielo TIELOx1 {}
    }
    set bad {}
    set members {}
    foreach inst $cells {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[regexp {^(spare_\d+_\d+)_(\w+)$} $name -> group suffix]} {
            dict set members $group $suffix $inst
        } else {
            lappend bad "$name belongs to no spare group"
        }
    }

    # Keep spare flops off the scan nets
    # A scan tool that took a spare flop would load the chain with a cell whose clock never toggles.
    set port [$block findBTerm scan_en]
    if {$port ne "NULL"} {
        lassign [reached [$port getNet]] pins ports passed
        foreach item $passed {
            dict set scan_nets $item 1
        }
    }
    set spare_flops 0
    dict for {group found} $members {
        dict for {suffix inst} $found {
            set master [[$inst getMaster] getName]
            if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
            incr spare_flops
            if {[string match SDF* $master]} {
                lappend bad "[$inst getName] is a scan flop ($master)"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $scan_nets $net]} {
                    lappend bad "[$inst getName] [[$iterm getMTerm] getName] is on the scan net [$net getName]"
                }
            }
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getName] ne "${group}_low"} {
                lappend bad "the clock of [$inst getName] is not on ${group}_low"
            }
        }
    }

    # Check each group is complete, fixed and in one row
    set centres {}
    dict for {group found} $members {
        set problems {}
        foreach {suffix cell tie} $group_cells {
            if {![dict exists $found $suffix]} {
                lappend problems "has no $suffix"
                continue
            }
            set inst [dict get $found $suffix]
            set found [dict remove $found $suffix]
            if {![string match ${cell}_ASAP7_75t_L [[$inst getMaster] getName]]} {
                lappend problems "has $suffix as [[$inst getMaster] getName], not ${cell}_ASAP7_75t_L"
            }
            if {![$inst isFixed]} {
                lappend problems "has $suffix not fixed"
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne "${group}_$tie"} {
                    lappend problems "has $suffix [[$iterm getMTerm] getName] off ${group}_$tie"
                }
            }
        }
        foreach {suffix pin tie} {tiehi H high tielo L low} {
            if {![dict exists $members $group $suffix]} continue
            set iterm [[dict get $members $group $suffix] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_$tie"} {
                lappend problems "has $suffix $pin not driving ${group}_$tie"
            }
        }
        foreach suffix [dict keys $found] {
            lappend problems "has an unknown cell $suffix"
        }
        if {[llength $problems]} {
            lappend bad "$group [join $problems {, }]"
            continue
        }

        # Cells side by side in one row
        set boxes [lmap inst [dict values [dict get $members $group]] {$inst getBBox}]
        set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set width [tcl::mathop::+ {*}[lmap box $boxes {$box getDX}]]
        if {[llength [lsort -unique [lmap box $boxes {$box yMin}]]] != 1 || $ux - $lx != $width} {
            lappend bad "$group is not side by side in one row"
            continue
        }
        regexp {^spare_(\d+)_(\d+)$} $group -> column row
        lappend centres [list $group [scan $column %d] [scan $row %d] \
            [um [expr {($lx + $ux) / 2.0}]] [um [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 0] yMax]) / 2.0}]]]
    }

    # Groups on their grid points
    # Groups stand within half a pitch of their points, so the offsets of the centres from column and row times the
    # pitch spread over one pitch at most.
    set pitch [setting SPARE_PITCH_UM]
    if {[llength $centres]} {
        set offsets_x [lmap entry $centres {expr {[lindex $entry 3] - $pitch * [lindex $entry 1]}}]
        set offsets_y [lmap entry $centres {expr {[lindex $entry 4] - $pitch * [lindex $entry 2]}}]
        foreach axis {x y} offsets [list $offsets_x $offsets_y] {
            set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
            if {$spread > $pitch + 0.01} {
                lappend bad [format "group centres stray %.2f um in %s from a %s um grid" $spread $axis $pitch]
            }
        }
    }

    # Registers within reach of a complete group
    set spare_reach [setting SPARE_REACH_UM]
    set centres_x [lmap entry $centres {lindex $entry 3}]
    set centres_y [lmap entry $centres {lindex $entry 4}]
    set farthest 0.0
    set farthest_name ""
    set beyond 0
    set registers 0
    if {![llength $centres]} {
        lappend bad "the layout holds no complete group"
    }
    foreach inst $cells {
        if {![llength $centres] || ![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
            || [string match spare_* [$inst getName]]} continue
        incr registers
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set nearest 1e12
        foreach group_x $centres_x group_y $centres_y {
            set nearest [expr {min($nearest, ($group_x - $x) ** 2 + ($group_y - $y) ** 2)}]
        }
        set nearest [expr {sqrt($nearest)}]
        if {$nearest > $spare_reach} {
            incr beyond
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    if {$beyond} {
        lappend bad [format "%d of %d registers lie farther than %s um from a complete group, %s the farthest at %.1f um" \
            $beyond $registers $spare_reach $farthest_name $farthest]
    }
    if {[llength $bad]} {
        fail "spare: [join [lrange $bad 0 4] {; }]"
    } else {
        pass [format "spare: %d groups of %d cells on a %s um grid, %d spare flops tied off the scan nets, registers at most %.1f um from a group (reach %s um)" \
            [llength $centres] [expr {[llength $group_cells] / 3}] $pitch $spare_flops $farthest $spare_reach]
    }

    # Metal revision ties
    # A metal revision moves a bit's net from its low tie to the open high tie that abuts it, so both stay fixed in
    # one row beside the load.
    set ties {}
    foreach inst $cells {
        if {[regexp {^u_apb_regs[./]u_metal_revision[./]u_(lo|hi)(\d+)$} [$inst getName] -> kind bit]} {
            dict set ties $bit $kind $inst
        }
    }
    set bad {}
    set farthest 0.0
    foreach bit {0 1 2 3} {
        set pair {}
        foreach {kind cell} {lo TIELOx1 hi TIEHIx1} {
            if {![dict exists $ties $bit $kind]} {
                lappend bad "bit $bit has no $cell"
                continue
            }
            set inst [dict get $ties $bit $kind]
            if {![string match ${cell}_* [[$inst getMaster] getName]]} {
                lappend bad "[$inst getName] is [[$inst getMaster] getName], not $cell"
            } elseif {![$inst isFixed]} {
                lappend bad "[$inst getName] is not fixed"
            }
            lappend pair $inst
        }
        if {[llength $pair] != 2} continue
        lassign $pair low high
        set low_box [$low getBBox]
        set high_box [$high getBBox]
        if {[$low_box yMin] != [$high_box yMin] || [$low_box xMax] != [$high_box xMin]} {
            lappend bad "bit $bit has its high tie not abutting the east side of its low tie in one row"
        }

        # Output of the high tie open
        set iterm [$high findITerm H]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            lappend bad "[$high getName] drives [[$iterm getNet] getName]"
        }

        # Loads of the low tie near the pair
        set iterm [$low findITerm L]
        set loads {}
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
        }
        if {![llength $loads]} {
            lappend bad "[$low getName] drives no load"
            continue
        }
        set lx [um [$low_box xMin]]
        set ly [um [$low_box yMin]]
        set ux [um [$high_box xMax]]
        set uy [um [$high_box yMax]]
        foreach load $loads {
            set box [$load getBBox]
            set dx [expr {max(0.0, $lx - [um [$box xMax]], [um [$box xMin]] - $ux)}]
            set dy [expr {max(0.0, $ly - [um [$box yMax]], [um [$box yMin]] - $uy)}]
            set distance [expr {hypot($dx, $dy)}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > 10.0} {
                lappend bad [format "bit %d stands %.1f um from its load %s" $bit $distance [$load getName]]
            }
        }
    }
    if {[llength $bad]} {
        fail "revision ties: [join [lrange $bad 0 4] {; }]"
    } else {
        pass [format "revision ties: 4 pairs fixed and abutting, high ties open, low ties at most %.1f um from their loads (limit 10 um)" $farthest]
    }
}

if {[catch check message]} {
    puts "FAIL: the check could not run: $message"
    exit 2
}
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
