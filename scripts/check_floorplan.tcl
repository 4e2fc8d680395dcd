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
# Returns the pins and ports that the value reaches past them.
proc reached {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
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
    return [list $pins $ports]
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
            lassign [reached $net] pins ports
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
    set plain 0
    set scan 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan
            if {![dict exists $seen $inst]} {
                lappend bad "[$inst getName] is in no chain"
            }
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
            incr plain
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
        pass "scan: $chains chains of $lengths flops, every flop a scan flop"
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
