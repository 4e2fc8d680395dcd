# Floorplan and scan check of the derivative's levels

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

proc report {name bad text} {
    if {[llength $bad]} {
        fail "$name: [join [lrange $bad 0 4] {; }][expr {[llength $bad] > 5 ? " and [expr {[llength $bad] - 5}] more" : ""}]"
    } else {
        pass "$name: $text"
    }
}

# Read the flow settings
# Every line is a make assignment, a comment or blank, and a line that ends in a backslash goes on in the next.
# Anything else stops the check.
proc read_settings {path} {
    set settings {}
    set number 0
    set file [open $path]
    set text [regsub -all {\\\n} [read $file] " "]
    foreach line [split $text \n] {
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

# Look a target up in the settings, then in the environment as CHECK_NAME
proc setting {name} {
    global settings env
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    if {[info exists env(CHECK_$name)]} {
        return $env(CHECK_$name)
    }
    error "neither the settings nor CHECK_$name give $name"
}

# Follow a net through buffers and inverters, counting the inversions
# Returns the pins that the value reaches past them, each with 0 where it arrives true and 1 where inverted, the
# ports, and the nets on the way.
proc reached {net} {
    set pins {}
    set ports {}
    set passed {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        lappend passed $net
        foreach port [$net getBTerms] {
            lappend ports [list $port $inverted]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(CK)?BUF|^HB} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(CK)?INV} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $inverted}]]
            } else {
                lappend pins [list $iterm $inverted]
            }
        }
    }
    return [list $pins $ports $passed]
}

# Box of the rows
# Rows under macros are cut away, so in the tile the rows cover the logic half alone.
proc core_box {block} {
    set rows [$block getRows]
    if {![llength $rows]} {
        error "the layout has no rows"
    }
    set lx 1e12
    set ly 1e12
    set ux -1e12
    set uy -1e12
    foreach row $rows {
        lassign [box_um [$row getBBox]] row_lx row_ly row_ux row_uy
        set lx [expr {min($lx, $row_lx)}]
        set ly [expr {min($ly, $row_ly)}]
        set ux [expr {max($ux, $row_ux)}]
        set uy [expr {max($uy, $row_uy)}]
    }
    return [list $lx $ly $ux $uy]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cells that fill rows and carry no logic
proc is_filler {master} {
    return [regexp {^(FILLER|DECAP)} $master]
}

# Layers of the routed signal wires and of the special wires in a DEF
# Returns two dictionaries of layer and segment count. A placed DEF has none.
proc wire_layers {path} {
    set signal {}
    set special {}
    set section ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^(SPECIALNETS|NETS) } $line -> name]} {
            set section $name
            continue
        }
        if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
            set section ""
            continue
        }
        if {$section eq ""} continue
        foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\w+)} $line] {
            if {$section eq "NETS"} {
                dict incr signal $layer
            } else {
                dict incr special $layer
            }
        }
    }
    close $file
    return [list $signal $special]
}

# Check the routing layers of the settings and of the wires
proc check_layers {block tech def supply_layers} {
    set lowest [setting MIN_ROUTING_LAYER]
    set highest [setting MAX_ROUTING_LAYER]
    set bad {}
    foreach layer [list $lowest $highest] {
        if {[$tech findLayer $layer] eq "NULL"} {
            error "the settings name an unknown routing layer $layer"
        }
    }
    set low_level [[$tech findLayer $lowest] getRoutingLevel]
    set high_level [[$tech findLayer $highest] getRoutingLevel]
    if {!($low_level >= 1 && $high_level <= 7 && $low_level <= $high_level)} {
        lappend bad "the settings route signals on $lowest to $highest, not within M1 to M7"
    }
    lassign [wire_layers $def] signal special
    set segments 0
    dict for {layer count} $signal {
        incr segments $count
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getRoutingLevel] == 0} continue
        if {[$found getRoutingLevel] > 7} {
            lappend bad "$count signal wire segments on $layer"
        }
    }
    dict for {layer count} $special {
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getRoutingLevel] == 0} continue
        if {[$found getRoutingLevel] > [[$tech findLayer [lindex $supply_layers end]] getRoutingLevel]} {
            lappend bad "$count supply wire segments on $layer, above [lindex $supply_layers end]"
        }
    }
    set wires [expr {$segments ? "$segments signal wire segments on [join [lsort [dict keys $signal]] {, }]" : "no signal wires yet"}]
    report layers $bad "signals routed on $lowest to $highest, $wires, supply up to [lindex $supply_layers end]"
}

# Check that no two macros overlap and that each is fixed on the grid inside the die, with a halo
proc check_macros {tech macros die} {
    lassign $die die_lx die_ly die_ux die_uy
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
        lassign [box_um $box] lx ly ux uy
        if {$lx < $die_lx - 0.001 || $ly < $die_ly - 0.001 || $ux > $die_ux + 0.001 || $uy > $die_uy + 0.001} {
            lappend bad "[$inst getName] sticks out of the die"
        }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    report macros $bad "$count macros fixed inside the die, on the manufacturing grid, with halos and without overlaps"
}

# Side to which an SRAM faces its pins
# The pins of every fakeram lie on its west edge at R0.
proc facing {orient} {
    return [expr {$orient in {R0 MX} ? "west" : "east"}]
}

# Side of the die that a pin touches
proc pin_side {box die} {
    lassign $die die_lx die_ly die_ux die_uy
    lassign [box_um $box] lx ly ux uy
    if {abs($lx - $die_lx) < 0.01} {
        return west
    } elseif {abs($ux - $die_ux) < 0.01} {
        return east
    } elseif {abs($ly - $die_ly) < 0.01} {
        return south
    } elseif {abs($uy - $die_uy) < 0.01} {
        return north
    }
    return inside
}

# Trace one scan chain from a net to a scan output port
# Blocks of the given master are passed from their scan_in pin to their scan_out pin. Returns the flops, the blocks
# passed, the port reached and a fault.
proc trace_chain {net block_master seen_name} {
    upvar $seen_name seen
    set flops 0
    set blocks {}
    set last ""
    while 1 {
        lassign [reached $net] pins ports
        set next {}
        foreach entry $pins {
            set pin [lindex $entry 0]
            set name [[$pin getMTerm] getName]
            set master [[[$pin getInst] getMaster] getName]
            if {($name eq "SI" && [string match SDF* $master]) || ($name eq "scan_in" && $master eq $block_master)} {
                lappend next $pin
            }
        }
        set outs {}
        foreach entry $ports {
            set port [lindex $entry 0]
            if {[string match scan_out* [$port getName]]} {
                lappend outs [$port getName]
            }
        }
        set where [expr {$last eq "" ? "its start" : $last}]
        if {[llength $next] + [llength $outs] == 0} {
            return [list $flops $blocks "" "stops after $where"]
        }
        if {[llength $next] + [llength $outs] > 1} {
            return [list $flops $blocks "" "forks after $where"]
        }
        if {[llength $outs]} {
            return [list $flops $blocks [lindex $outs 0] ""]
        }
        set pin [lindex $next 0]
        set inst [$pin getInst]
        if {[dict exists $seen $inst]} {
            return [list $flops $blocks "" "passes [$inst getName] twice"]
        }
        dict set seen $inst 1
        set last [$inst getName]
        if {[[$pin getMTerm] getName] eq "scan_in"} {
            lappend blocks $inst
            set out [$inst findITerm scan_out]
            set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        } else {
            incr flops
            set net [[$inst findITerm QN] getNet]
        }
    }
}

# Check that every scan flop, clock gate and block takes scan_en without inversion
proc check_test_enables {block cells blocks} {
    set bad {}
    set enabled [dict create]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        report "test enables" [list "scan_en is missing"] ""
        return
    }
    lassign [reached [$port getNet]] pins
    foreach entry $pins {
        lassign $entry pin inverted
        dict set enabled "[$pin getInst] [[$pin getMTerm] getName]" $inverted
    }
    set counts {flops 0 gates 0 blocks 0}
    foreach inst [concat $cells $blocks] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set pin SE
            dict incr counts flops
        } elseif {[string match ICG* $master]} {
            set pin SE
            dict incr counts gates
        } elseif {[lsearch -exact $blocks $inst] >= 0} {
            set pin scan_en
            dict incr counts blocks
        } else {
            continue
        }
        if {![dict exists $enabled "$inst $pin"]} {
            lappend bad "[$inst getName] takes its $pin from elsewhere than scan_en"
        } elseif {[dict get $enabled "$inst $pin"]} {
            lappend bad "[$inst getName] takes scan_en inverted"
        }
    }
    report "test enables" $bad [format "%d scan flops, %d clock gates and %d blocks take scan_en straight through buffers" \
        [dict get $counts flops] [dict get $counts gates] [dict get $counts blocks]]
}

# ==============================================================================
# Lane tile

proc check_tile {block tech def} {
    set core [core_box $block]
    lassign $core core_lx core_ly core_ux core_uy
    set die [box_um [$block getDieArea]]
    lassign $die die_lx die_ly die_ux die_uy
    puts [format "check_floorplan: tile %.3f x %.3f um, rows %.3f x %.3f um" \
        [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

    check_layers $block $tech $def {M7}

    # Sort the instances
    set cells {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend srams $inst
        } elseif {![is_filler [$master getName]]} {
            lappend cells $inst
        }
    }
    check_macros $tech $srams $die

    # SRAM pair on one half, facing each other across the channel, within reach of the spine edge
    set bad {}
    set pair {}
    foreach inst $srams {
        if {[regexp {u_basis_([ab])[./]u_macro$} [$inst getName] -> side]} {
            dict set pair $side $inst
        } else {
            lappend bad "macro [$inst getName] is no basis SRAM"
        }
    }
    set channel [setting MACRO_CHANNEL_UM]
    set reach [setting SRAM_SPINE_GAP_UM]
    set halo [setting MACRO_HALO_UM]
    set pair_lx $core_ux
    set pair_ux $core_lx
    if {[llength $srams] != 2 || ![dict exists $pair a] || ![dict exists $pair b]} {
        lappend bad "found [llength $srams] macros, expected the basis SRAMs a and b"
    } else {
        lassign [box_um [[dict get $pair a] getBBox]] a_lx a_ly a_ux a_uy
        lassign [box_um [[dict get $pair b] getBBox]] b_lx b_ly b_ux b_uy
        set a_orient [[dict get $pair a] getOrient]
        set b_orient [[dict get $pair b] getOrient]
        if {[facing $a_orient] ne "east" || [facing $b_orient] ne "west" || $a_ux > $b_lx} {
            lappend bad "a is $a_orient and b $b_orient, which do not face their pins across the channel"
        }
        if {abs($b_lx - $a_ux - $channel) > 0.01} {
            lappend bad [format "the channel between a and b is %.3f um, not %s um" [expr {$b_lx - $a_ux}] $channel]
        }
        foreach side {a b} low [list $a_ly $b_ly] {
            if {$low - $die_ly > $reach} {
                lappend bad [format "%s stands %.3f um from the spine edge, over %s um" $side [expr {$low - $die_ly}] $reach]
            }
        }
        set pair_lx [expr {min($a_lx, $b_lx)}]
        set pair_ux [expr {max($a_ux, $b_ux)}]
        if {$pair_lx < $core_ux} {
            lappend bad [format "the pair reaches %.3f um into the logic half" [expr {$core_ux - $pair_lx}]]
        }
    }
    report "SRAM pair" $bad [format "a and b facing across a %s um channel, x %.3f to %.3f um, within %s um of the spine edge" \
        $channel $pair_lx $pair_ux $reach]

    # Utilization of the logic half, and of the whole core with the SRAMs
    set logic_ux [expr {$pair_lx - $halo}]
    set cell_area 0.0
    set sram_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    foreach inst $srams {
        set master [$inst getMaster]
        set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set logic_area [expr {($logic_ux - $core_lx) * ($core_uy - $core_ly)}]
    set die_area [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]
    set logic [expr {100.0 * $cell_area / $logic_area}]
    set whole [expr {100.0 * ($cell_area + $sram_area) / $die_area}]
    set target [setting LOGIC_UTILIZATION_TARGET]
    set text [format "logic half %.1f%% (%.0f um2 of cells in %.3f x %.3f um), %.1f%% of the tile with the SRAMs, target %s%%" \
        $logic $cell_area [expr {$logic_ux - $core_lx}] [expr {$core_uy - $core_ly}] $whole $target]
    if {$logic >= $target - 5 && $logic <= $target + 12} {
        pass "utilization: $text"
    } else {
        fail "utilization: $text, outside $target-5 to $target+12%"
    }

    # Pins on the logic half of the spine edge, basis_in west and basis_out east
    set pin_layers [setting TILE_PIN_LAYERS]
    set bad {}
    set signal 0
    set supply 0
    set order {}
    set used {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        set pins [$port getBPins]
        if {![llength $pins]} {
            lappend bad "$name has no pin"
            continue
        }
        if {[[$port getNet] getSigType] in {POWER GROUND}} {
            incr supply
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M7"} {
                        lappend bad "supply pin $name has a shape on [[$box getTechLayer] getName]"
                    }
                }
            }
            continue
        }
        incr signal
        set pin [lindex $pins 0]
        set box [$pin getBBox]
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        set side [pin_side $box $die]
        set x [um [$box xCenter]]
        if {$side ne "south"} {
            lappend bad "$name is on the $side edge"
        } elseif {[um [$box xMax]] > $logic_ux} {
            lappend bad [format "%s at x %.3f um lies beside the SRAMs, east of %.3f um" $name $x $logic_ux]
        }
        if {$layer ni $pin_layers} {
            lappend bad "$name is on $layer, not [join $pin_layers { or }]"
        }
        dict incr used $layer
        set group [expr {[string match basis_in* $name] ? "in" : ([string match basis_out* $name] ? "out" : "other")}]
        dict lappend order $group $x
    }
    if {!$supply} {
        lappend bad "the tile has no supply pins"
    }
    foreach group {in out other} {
        if {![dict exists $order $group]} {
            lappend bad "no pins of group $group"
            dict set order $group 0
        }
    }
    if {[tcl::mathfunc::max {*}[dict get $order in]] > [tcl::mathfunc::min {*}[dict get $order other]]} {
        lappend bad "basis_in is not at the west end of the pins, facing the previous lane"
    }
    if {[tcl::mathfunc::min {*}[dict get $order out]] < [tcl::mathfunc::max {*}[dict get $order other]]} {
        lappend bad "basis_out is not at the east end of the pins, facing the next lane"
    }
    set all [concat {*}[dict values $order]]
    set layers [join [lmap {layer count} $used {string cat "$count on $layer"}] {, }]
    report pins $bad [format "%d signal pins on the spine edge from x %.3f to %.3f um (%s), basis_in west, basis_out east, %d supply pins on M7" \
        $signal [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $layers $supply]

    # One chain from scan_in to scan_out through every flop
    set bad {}
    set seen {}
    set port [$block findBTerm scan_in]
    set length 0
    if {$port eq "NULL"} {
        lappend bad "scan_in is missing"
    } else {
        lassign [trace_chain [$port getNet] "" seen] length blocks end fault
        if {$fault ne ""} {
            lappend bad "the chain $fault"
        } elseif {$end ne "scan_out"} {
            lappend bad "the chain ends at $end"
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
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master] && ![string match spare_* [$inst getName]]} {
            incr plain
        }
    }
    if {$plain} {
        lappend bad "$plain flops are no scan flops"
    }
    report scan $bad "one chain of $length flops from scan_in to scan_out, every flop but spares a scan flop"
    puts "check_floorplan: tile chain $length"

    check_test_enables $block $cells {}
}

# ==============================================================================
# Top level

# Cells of the tile's DEF, without fillers, and its outline and scan flops
proc tile_figures {path} {
    set db [ord::get_db]
    set area 0.0
    set srams 0.0
    set count 0
    set flops 0
    set die ""
    set in_components 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> lx ly ux uy]} {
            set die [list $lx $ly $ux $uy]
        } elseif {[regexp {^COMPONENTS } $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            if {[is_filler $master]} continue
            set found [$db findMaster $master]
            if {$found eq "NULL"} {
                close $file
                error "$path: the libraries hold no $master"
            }
            set size [expr {[um [$found getWidth]] * [um [$found getHeight]]}]
            if {[$found isBlock]} {
                set srams [expr {$srams + $size}]
            } else {
                set area [expr {$area + $size}]
                incr count
            }
            if {[string match SDFH* $master]} {
                incr flops
            }
        }
    }
    close $file
    if {$die eq "" || !$count} {
        error "$path holds no outline or no components"
    }
    return [list $count $area $srams $flops $die]
}

proc check_top {block tech def} {
    global env
    set core [core_box $block]
    lassign $core core_lx core_ly core_ux core_uy
    set die [box_um [$block getDieArea]]
    lassign $die die_lx die_ly die_ux die_uy
    puts [format "check_floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
        [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

    check_layers $block $tech $def {M9}

    # Sort the instances
    set cells {}
    set tiles {}
    set srams {}
    set tile_master ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "dpd_lane_tile"} {
            lappend tiles $inst
            set tile_master $master
        } elseif {[$master isBlock]} {
            lappend srams $inst
        } elseif {![is_filler [$master getName]]} {
            lappend cells $inst
        }
    }
    check_macros $tech [concat $tiles $srams] $die

    # Utilization counted flat: both levels' cells and SRAMs over the die
    lassign [tile_figures $env(CHECK_TILE_DEF)] tile_count tile_area tile_srams tile_flops tile_die
    set bad {}
    if {$tile_master eq "NULL" || $tile_master eq ""} {
        lappend bad "the top has no tile"
    } else {
        lassign $tile_die lx ly ux uy
        if {[$tile_master getWidth] != $ux - $lx || [$tile_master getHeight] != $uy - $ly} {
            lappend bad [format "the tile's abstract is %.3f x %.3f um, its layout %.3f x %.3f um" \
                [um [$tile_master getWidth]] [um [$tile_master getHeight]] [um [expr {$ux - $lx}]] [um [expr {$uy - $ly}]]]
        }
    }
    set top_area 0.0
    set sram_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set top_area [expr {$top_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    foreach inst $srams {
        set master [$inst getMaster]
        set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set tile_count_all [llength $tiles]
    set die_area [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]
    set flat_cells [expr {$top_area + $tile_count_all * $tile_area}]
    set flat_srams [expr {$sram_area + $tile_count_all * $tile_srams}]
    set utilization [expr {100.0 * ($flat_cells + $flat_srams) / $die_area}]
    set own [expr {100.0 * ($top_area + $sram_area) / ($die_area - $tile_count_all * [um [$tile_master getWidth]] * [um [$tile_master getHeight]])}]
    set target [setting FLAT_UTILIZATION_TARGET]
    set text [format "%.1f%% counted flat (cells %.0f um2, of them %d x %.0f in tiles, SRAMs %.0f um2, die %.0f um2), the top's own area %.1f%%, target %s%%" \
        $utilization $flat_cells $tile_count_all $tile_area $flat_srams $die_area $own $target]
    if {!($utilization >= $target - 5 && $utilization <= $target + 12)} {
        lappend bad "$text, outside $target-5 to $target+12%"
    } elseif {[llength $bad]} {
        puts "check_floorplan: $text"
    }
    report utilization $bad $text

    # Tiles in two rows, lanes 0 to 3 north at R0 west to east, lanes 4 to 7 south at R180 east to west
    set bad {}
    set lanes {}
    foreach inst $tiles {
        if {[regexp {g_lane\\?\[(\d)\\?\][./]u_lane$} [$inst getName] -> lane]} {
            dict set lanes $lane $inst
        } else {
            lappend bad "tile [$inst getName] has no lane number"
        }
    }
    if {[dict size $lanes] != 8} {
        lappend bad "found [dict size $lanes] tiles, expected 8"
        report tiles $bad ""
        return
    }
    foreach lane {0 1 2 3 4 5 6 7} {
        set inst [dict get $lanes $lane]
        lassign [box_um [$inst getBBox]] lx ly ux uy
        dict set boxes $lane [list $lx $ly $ux $uy]
        set want [expr {$lane < 4 ? "R0" : "R180"}]
        if {[$inst getOrient] ne $want} {
            lappend bad "lane $lane is [$inst getOrient], not $want"
        }
    }
    foreach {first second direction} {0 1 east 1 2 east 2 3 east 4 5 west 5 6 west 6 7 west} {
        set a [dict get $boxes $first]
        set b [dict get $boxes $second]
        if {($direction eq "east" && [lindex $b 0] < [lindex $a 2]) || ($direction eq "west" && [lindex $b 2] > [lindex $a 0])} {
            lappend bad "lane $second is not $direction of lane $first"
        }
        if {[lindex $a 1] != [lindex $b 1]} {
            lappend bad "lanes $first and $second stand in different rows"
        }
    }
    set north_ly [lindex [dict get $boxes 0] 1]
    set south_uy [lindex [dict get $boxes 4] 3]
    if {$north_ly <= $south_uy} {
        lappend bad "the north row does not stand above the south row"
    }
    set spine [expr {$north_ly - $south_uy}]
    report tiles $bad [format "lanes 0 to 3 at R0 west to east, lanes 4 to 7 at R180 east to west, spine %.3f um high" $spine]

    # SRAMs in their columns: capture west, vector store in the centre, r pair north and q pair south, weight store east
    set bad {}
    set west_edge [lindex [dict get $boxes 0] 0]
    set east_edge [lindex [dict get $boxes 3] 2]
    set centre_lx [lindex [dict get $boxes 1] 2]
    set centre_ux [lindex [dict get $boxes 2] 0]
    set spine_y [expr {($north_ly + $south_uy) / 2.0}]
    set counts {}
    set facings {}
    foreach inst $srams {
        set name [$inst getName]
        lassign [box_um [$inst getBBox]] lx ly ux uy
        set orient [$inst getOrient]
        set facing [facing $orient]
        if {[regexp {u_capture[./]u_store_[ab][./]u_macro$} $name]} {
            dict incr counts capture
            if {$ux > $west_edge} {
                lappend bad "$name is not in the west column"
            }
            if {$facing ne "east"} {
                lappend bad "$name faces its pins to the west edge"
            }
        } elseif {[regexp {u_vector_store[./]u_([rq])_[ab][./]u_macro$} $name -> pair]} {
            dict incr counts vector
            if {$lx < $centre_lx || $ux > $centre_ux} {
                lappend bad "$name is not in the centre column"
            }
            if {($pair eq "r" && $ly < $spine_y) || ($pair eq "q" && $uy > $spine_y)} {
                lappend bad "$name is on the wrong side of the spine"
            }
            dict lappend facings vector $facing
        } elseif {[regexp {u_weight_store[./]u_store[./]u_macro$} $name]} {
            dict incr counts weight
            if {$lx < $east_edge} {
                lappend bad "$name is not in the east column"
            }
            if {$facing ne "west"} {
                lappend bad "$name faces its pins to the east edge"
            }
        } else {
            lappend bad "macro $name belongs to no SRAM group"
        }
    }
    foreach {group expected} {capture 2 vector 4 weight 1} {
        set found [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
        if {$found != $expected} {
            lappend bad "found $found $group SRAMs, expected $expected"
        }
    }
    if {[dict exists $facings vector] && [llength [lsort -unique [dict get $facings vector]]] != 1} {
        lappend bad "the vector store's SRAMs face their pins both ways"
    }
    report SRAMs $bad [format "capture pair west of x %.3f um, vector store between x %.3f and %.3f um with r north and q south of the spine, weight store east of x %.3f um, pins toward their logic" \
        $west_edge $centre_lx $centre_ux $east_edge]

    # Pin sides: capture west, residual and weight east, the rest south under the east column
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
        incr counted
        set pin [lindex $pins 0]
        set box [$pin getBBox]
        set layer [[lindex [$pin getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > 7} {
            lappend bad "$name is on [$layer getName]"
        }
        set side [pin_side $box $die]
        if {[string match cap_* $name]} {
            set want west
        } elseif {[regexp {^(res|wgt)_} $name]} {
            set want east
        } else {
            set want south
        }
        if {$side ne $want} {
            lappend bad "$name is on the $side edge, not the $want"
        } elseif {$want eq "south" && [um [$box xMin]] < $east_edge} {
            lappend bad [format "%s at x %.3f um is not under the east column, east of %.3f um" $name [um [$box xCenter]] $east_edge]
        }
    }
    report pins $bad "$counted signal pins: capture west, residual and weight east, APB, clocks, resets and scan south under the east column"

    # Supply pins of the tile's abstract on M7
    set bad {}
    set supply 0
    foreach mterm [$tile_master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        incr supply
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] ne "M7"} {
                    lappend bad "tile supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {!$supply} {
        lappend bad "the tile's abstract has no supply pins"
    }
    report "tile supply" $bad "$supply supply pins of the tile's abstract, every shape on M7"

    # Eight chains, each through the top's segment and then its own tile
    set chains [setting SCAN_CHAINS]
    set bad {}
    set seen {}
    set segments {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            lappend bad "scan_in\[$chain\] is missing"
            continue
        }
        lassign [trace_chain [$port getNet] dpd_lane_tile seen] length passed end fault
        lappend segments $length
        if {$fault ne ""} {
            lappend bad "chain $chain $fault"
            continue
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend bad "chain $chain ends at $end"
        }
        set want [dict get $lanes $chain]
        if {[llength $passed] != 1} {
            lappend bad "chain $chain passes [llength $passed] tiles, not tile $chain alone"
        } elseif {[lindex $passed 0] ne $want} {
            lappend bad "chain $chain passes [[lindex $passed 0] getName], not tile $chain"
        }
    }
    set plain 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {![dict exists $seen $inst]} {
                lappend bad "[$inst getName] is in no chain"
            }
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master] && ![string match spare_* [$inst getName]]} {
            incr plain
        }
    }
    if {$plain} {
        lappend bad "$plain flops are no scan flops"
    }
    if {[llength $segments] && [tcl::mathfunc::max {*}$segments] - [tcl::mathfunc::min {*}$segments] > 1} {
        lappend bad "the top's segments of $segments flops differ by more than one"
    }
    set lengths [lmap length $segments {expr {$length + $tile_flops}}]
    report scan $bad "$chains chains of $lengths flops, top segments of $segments flops and a tile of $tile_flops each, every flop but spares a scan flop"
    puts "check_floorplan: top segments $segments, tile $tile_flops"

    check_test_enables $block $cells $tiles
}

proc check {} {
    global settings env

    # Read the layout
    set level $env(CHECK_LEVEL)
    if {$level ni {tile top}} {
        error "CHECK_LEVEL is $level, not tile or top"
    }
    set settings [read_settings $env(CHECK_SETTINGS)]
    foreach lef $env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $env(CHECK_DEF)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    puts "check_floorplan: $level, [llength [$block getInsts]] instances in $env(CHECK_DEF)"
    check_$level $block $tech $env(CHECK_DEF)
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
