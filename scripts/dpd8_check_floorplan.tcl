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

# Shapes of a via by routing layer, relative to its origin
proc via_shapes {name} {
    global via_cache
    if {[info exists via_cache($name)]} {
        return $via_cache($name)
    }
    set via [[ord::get_db_block] findVia $name]
    if {$via eq "NULL"} {
        set via [[[ord::get_db] getTech] findVia $name]
    }
    if {$via eq "NULL"} {
        error "the DEF names an unknown via $name"
    }
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set via_cache($name) $shapes
    return $shapes
}

# Shapes of one routed piece of a signal wire that lie below a level and overlap a box
# A piece is a layer, its points with * for a repeated coordinate, an optional via at its last point and an
# optional patch relative to it. Wires reach half their width past their ends, as the DEF default has it.
proc piece_shapes {net layer points via patch boxes below} {
    global layer_levels layer_half
    if {![dict exists $layer_levels $layer]} {
        return {}
    }
    set level [dict get $layer_levels $layer]
    if {$level >= $below} {
        if {$via eq ""} {
            return {}
        }
        set low [tcl::mathfunc::min {*}[lmap shape [via_shapes $via] {dict get $layer_levels [lindex $shape 0]}]]
        if {$low >= $below} {
            return {}
        }
    }
    set pieces {}
    set x ""
    set y ""
    set resolved {}
    foreach {point_x point_y} $points {
        if {$point_x ne "*"} {set x $point_x}
        if {$point_y ne "*"} {set y $point_y}
        lappend resolved $x $y
    }
    if {![llength $resolved]} {
        return {}
    }
    lassign [lrange $resolved end-1 end] end_x end_y
    set width [dict get $layer_half $layer]
    foreach {x1 y1} [lrange $resolved 0 end-2] {x2 y2} [lrange $resolved 2 end] {
        lappend pieces [list $layer [expr {min($x1, $x2) - $width}] [expr {min($y1, $y2) - $width}] \
            [expr {max($x1, $x2) + $width}] [expr {max($y1, $y2) + $width}]]
    }
    if {[llength $patch]} {
        lassign $patch lx ly ux uy
        lappend pieces [list $layer [expr {$end_x + $lx}] [expr {$end_y + $ly}] [expr {$end_x + $ux}] [expr {$end_y + $uy}]]
    }
    if {$via ne ""} {
        foreach shape [via_shapes $via] {
            lassign $shape via_layer lx ly ux uy
            lappend pieces [list $via_layer [expr {$end_x + $lx}] [expr {$end_y + $ly}] [expr {$end_x + $ux}] [expr {$end_y + $uy}]]
        }
    }
    set shapes {}
    foreach shape $pieces {
        lassign $shape shape_layer lx ly ux uy
        if {[dict get $layer_levels $shape_layer] >= $below} continue
        foreach box $boxes {
            lassign $box box_lx box_ly box_ux box_uy
            if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} {
                lappend shapes [list $net {*}$shape]
                break
            }
        }
    }
    return $shapes
}

# Read the wires of a DEF
# Returns the segment count by layer of the signal and of the special wires, the via count by name of the signal
# wires, and the signal shapes on layers below the given level that overlap one of the given boxes, each as
# net layer lx ly ux uy in database units. A placed DEF has no wires. The lines are split into words rather than
# matched, because a routed top has over a million of them.
proc def_wires {path tech {boxes {}} {below 0}} {
    global layer_levels layer_half
    set layer_levels {}
    set layer_half {}
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel]} {
            dict set layer_levels [$layer getName] [$layer getRoutingLevel]
            dict set layer_half [$layer getName] [expr {[$layer getWidth] / 2}]
        }
    }
    set signal {}
    set special {}
    set vias {}
    set shapes {}
    set section ""
    set net ""
    set layer ""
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
        if {$section eq "SPECIALNETS"} {
            foreach {match name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\w+)} $line] {
                dict incr special $name
            }
            continue
        }
        set words [split [string trim $line]]
        if {[lsearch -exact $words ""] >= 0} {
            set words [lsearch -all -inline -not -exact $words ""]
        }
        if {[lindex $words 0] eq "-"} {
            set net [lindex $words 1]
        }
        set count [llength $words]
        for {set index 0} {$index < $count} {incr index} {
            set word [lindex $words $index]
            switch -- $word {
                ROUTED - FIXED - COVER - NOSHIELD - NEW - + - ; - - {
                    if {$layer ne ""} {
                        if {$via ne ""} {
                            dict incr vias $via
                        }
                        if {[llength $boxes]} {
                            lappend shapes {*}[piece_shapes $net $layer $points $via $patch $boxes $below]
                        }
                        set layer ""
                    }
                    if {$word in {ROUTED FIXED COVER NOSHIELD NEW}} {
                        set layer [lindex $words [incr index]]
                        set points {}
                        set via ""
                        set patch {}
                        dict incr signal $layer
                    }
                }
                ( {
                    if {$layer ne ""} {
                        lappend points [lindex $words $index+1] [lindex $words $index+2]
                    }
                    set index [lsearch -exact -start $index $words )]
                    if {$index < 0} {
                        set index $count
                    }
                }
                RECT {
                    set patch [lrange $words $index+2 $index+5]
                    incr index 6
                }
                VIRTUAL {
                    incr index 4
                }
                MASK - STYLE - TAPERRULE {
                    incr index
                }
                TAPER {}
                default {
                    if {$layer ne "" && $via eq "" && [llength $points]} {
                        set via $word
                    }
                }
            }
        }
    }
    close $file
    return [list $signal $special $vias $shapes]
}

# Check the routing layers of the settings and of the wires
# Signals must stay on M1 to the given signal layer and the special wires up to the supply layer.
proc check_layers {block tech wires signal_top supply_top} {
    set lowest [setting MIN_ROUTING_LAYER]
    set highest [setting MAX_ROUTING_LAYER]
    set bad {}
    foreach layer [list $lowest $highest] {
        if {[$tech findLayer $layer] eq "NULL"} {
            error "the settings name an unknown routing layer $layer"
        }
    }
    set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
    set low_level [[$tech findLayer $lowest] getRoutingLevel]
    set high_level [[$tech findLayer $highest] getRoutingLevel]
    if {!($low_level >= 1 && $high_level <= $signal_level && $low_level <= $high_level)} {
        lappend bad "the settings route signals on $lowest to $highest, not within M1 to $signal_top"
    }
    lassign $wires signal special vias
    set segments 0
    dict for {layer count} $signal {
        incr segments $count
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getRoutingLevel] == 0} continue
        if {[$found getRoutingLevel] > $signal_level} {
            lappend bad "$count signal wire segments on $layer, above $signal_top"
        }
    }
    set via_top 0
    dict for {name count} $vias {
        set reach 0
        foreach shape [via_shapes $name] {
            set reach [expr {max($reach, [[$tech findLayer [lindex $shape 0]] getRoutingLevel])}]
        }
        set via_top [expr {max($via_top, $reach)}]
        if {$reach > $signal_level} {
            lappend bad "$count signal vias $name, reaching above $signal_top"
        }
    }
    dict for {layer count} $special {
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getRoutingLevel] == 0} continue
        if {[$found getRoutingLevel] > $supply_level} {
            lappend bad "$count supply wire segments on $layer, above $supply_top"
        }
    }
    set wires [expr {$segments ? "$segments signal wire segments on [join [lsort [dict keys $signal]] {, }] with vias up to M$via_top" : "no signal wires yet"}]
    report layers $bad "signals routed on $lowest to $highest, $wires, supply up to $supply_top"
}

# Area of the union of boxes, each lx ly ux uy
proc union_area {boxes} {
    set edges {}
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -real -unique $edges]
    set boxes [lsort -real -index 0 $boxes]
    set count [llength $boxes]
    set next 0
    set active {}
    set area 0.0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        while {$next < $count && [lindex $boxes $next 0] <= $x0} {
            lappend active [lindex $boxes $next]
            incr next
        }
        set active [lmap box $active {expr {[lindex $box 2] > $x0 ? $box : [continue]}}]
        set covered 0.0
        set top -1e30
        foreach box [lsort -real -index 1 $active] {
            lassign $box lx ly ux uy
            if {$uy <= $top} continue
            set covered [expr {$covered + $uy - max($ly, $top)}]
            set top $uy
        }
        set area [expr {$area + $covered * ($x1 - $x0)}]
    }
    return $area
}

# Check the tile's abstract against the tile's outline
# The top routes over the tile on M6 and M7, so the abstract must obstruct M1 to M5 in full and M6 and M7 only at
# the tile's straps. The straps block about 12% of M6 and 29% of M7, so an obstruction of half a layer or more counts
# as one of the whole layer.
proc check_abstract {master width height} {
    set bad {}
    if {$master eq "NULL"} {
        report abstract [list "the tile's LEF holds no dpd_lane_tile"] ""
        return
    }
    set abstract_width [um [$master getWidth]]
    set abstract_height [um [$master getHeight]]
    if {abs($abstract_width - $width) > 0.0005 || abs($abstract_height - $height) > 0.0005} {
        lappend bad [format "the abstract is %.3f x %.3f um, the tile's layout %.3f x %.3f um" \
            $abstract_width $abstract_height $width $height]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lassign [box_um $box] lx ly ux uy
        set lx [expr {max($lx, 0.0)}]
        set ly [expr {max($ly, 0.0)}]
        set ux [expr {min($ux, $abstract_width)}]
        set uy [expr {min($uy, $abstract_height)}]
        if {$lx < $ux && $ly < $uy} {
            dict lappend obstructions [$layer getName] [list $lx $ly $ux $uy]
        }
    }
    set outline [expr {$abstract_width * $abstract_height}]
    set shares {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set share [expr {100.0 * [union_area $boxes] / $outline}]
        dict set shares $layer $share
        if {$layer in {M6 M7}} {
            if {$share >= 50} {
                lappend bad [format "%s is %.1f%% obstructed, more than the tile's straps" $layer $share]
            }
        } elseif {$share < 100 - 1e-6} {
            lappend bad [format "%s is only %.3f%% obstructed" $layer $share]
        }
    }
    report abstract $bad [format "%.3f x %.3f um, M1 to M5 obstructed in full, M6 %.1f%% and M7 %.1f%% at the tile's straps" \
        $abstract_width $abstract_height [dict get $shares M6] [dict get $shares M7]]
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

    check_layers $block $tech [def_wires $def $tech] M5 M7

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

    # SRAMs at both ends with their pins toward the logic between them
    set bad {}
    set pair {}
    foreach inst $srams {
        if {[regexp {u_basis_([ab])[./]u_macro$} [$inst getName] -> side]} {
            dict set pair $side $inst
        } else {
            lappend bad "macro [$inst getName] is no basis SRAM"
        }
    }
    set margin [setting CORE_MARGIN_UM]
    set halo [setting MACRO_HALO_UM]
    set reach [setting SRAM_SPINE_GAP_UM]
    set logic_lx $core_lx
    set logic_ux $core_ux
    if {[llength $srams] != 2 || ![dict exists $pair a] || ![dict exists $pair b]} {
        lappend bad "found [llength $srams] macros, expected the basis SRAMs a and b"
    } else {
        lassign [box_um [[dict get $pair a] getBBox]] a_lx a_ly a_ux a_uy
        lassign [box_um [[dict get $pair b] getBBox]] b_lx b_ly b_ux b_uy
        foreach side {a b} want {R180 MX} {
            set orient [[dict get $pair $side] getOrient]
            if {$orient ne $want} {
                lappend bad "$side is $orient with its pins [facing $orient], not $want with its pins [facing $want]"
            }
        }
        if {$a_lx - $die_lx > $margin + $halo} {
            lappend bad [format "a stands %.3f um from the west edge, over %s um" [expr {$a_lx - $die_lx}] [expr {$margin + $halo}]]
        }
        if {$die_ux - $b_ux > $margin + $halo} {
            lappend bad [format "b stands %.3f um from the east edge, over %s um" [expr {$die_ux - $b_ux}] [expr {$margin + $halo}]]
        }
        foreach side {a b} low [list $a_ly $b_ly] {
            if {$low - $die_ly > $reach} {
                lappend bad [format "%s stands %.3f um from the spine edge, over %s um" $side [expr {$low - $die_ly}] $reach]
            }
        }
        set logic_lx [expr {$a_ux + $halo}]
        set logic_ux [expr {$b_lx - $halo}]
        if {$logic_ux <= $logic_lx} {
            lappend bad [format "a ends at x %.3f um and b begins at x %.3f um, leaving no logic between them" $a_ux $b_lx]
            set logic_lx $core_lx
            set logic_ux $core_ux
        }
        set outside 0
        foreach inst $cells {
            lassign [box_um [$inst getBBox]] lx ly ux uy
            if {$lx < $a_ux - 0.001 || $ux > $b_lx + 0.001} {
                incr outside
            }
        }
        if {$outside} {
            lappend bad [format "%d cells stand beside an SRAM, outside x %.3f to %.3f um" $outside $a_ux $b_lx]
        }
        if {$core_lx < $a_ux - 0.001 || $core_ux > $b_lx + 0.001} {
            lappend bad [format "the rows run from x %.3f to %.3f um, beyond the SRAMs" $core_lx $core_ux]
        }
    }
    report SRAMs $bad [format "a at the west edge at R180 and b at the east edge at MX with their pins toward the logic from x %.3f to %.3f um, within %s um of the spine edge" \
        $logic_lx $logic_ux $reach]

    # Utilization of the logic between the SRAMs, and of the tile with the SRAMs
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
    set logic_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    set die_area [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]
    set logic [expr {100.0 * $cell_area / $logic_area}]
    set whole [expr {100.0 * ($cell_area + $sram_area) / $die_area}]
    set target [setting LOGIC_UTILIZATION_TARGET]
    set text [format "logic %.1f%% (%.0f um2 of cells in rows of %.3f x %.3f um), %.1f%% of the tile with the SRAMs, target %s%%" \
        $logic $cell_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $whole $target]
    if {$logic >= $target - 5 && $logic <= $target + 12} {
        pass "utilization: $text"
    } else {
        fail "utilization: $text, outside $target-5 to $target+12%"
    }

    # Pins on the spine edge between the SRAMs, basis_in west and basis_out east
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
        } elseif {[um [$box xMin]] < $logic_lx || [um [$box xMax]] > $logic_ux} {
            lappend bad [format "%s at x %.3f um lies beside an SRAM, outside x %.3f to %.3f um" $name $x $logic_lx $logic_ux]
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

    check_abstract [[ord::get_db] findMaster dpd_lane_tile] [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]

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

    # Read the wires, keeping those below M6 over a tile
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dpd_lane_tile"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        }
    }
    set wires [def_wires $def $tech $boxes 6]
    check_layers $block $tech $wires M7 M9

    # Outline within the locked limits
    set bad {}
    set width [expr {$die_ux - $die_lx}]
    set height [expr {$die_uy - $die_ly}]
    set die_area [expr {$width * $height}]
    set aspect [expr {$width / $height}]
    set limit [setting DIE_AREA_LIMIT_UM2]
    set aspect_min [setting DIE_ASPECT_MIN]
    set aspect_max [setting DIE_ASPECT_MAX]
    if {$die_area > $limit} {
        lappend bad [format "the die is %.0f um2, over %s um2" $die_area $limit]
    }
    if {$aspect < $aspect_min || $aspect > $aspect_max} {
        lappend bad [format "the die is %.3f:1, outside %s to %s" $aspect $aspect_min $aspect_max]
    }
    report outline $bad [format "die %.3f x %.3f um, %.0f um2 of at most %s, %.3f:1 within %s to %s" \
        $width $height $die_area $limit $aspect $aspect_min $aspect_max]

    # Sort the instances
    set cells {}
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "dpd_lane_tile"} {
            lappend tiles $inst
        } elseif {[$master isBlock]} {
            lappend srams $inst
        } elseif {![is_filler [$master getName]]} {
            lappend cells $inst
        }
    }
    check_macros $tech [concat $tiles $srams] $die

    # Utilization counted flat: both levels' cells and SRAMs over the core
    # The outline holds the target at RTL freeze, and the layout mostly adds cells to that count (buffers, clock trees,
    # hold repair and spares). The count may therefore fall only 2% under the target, for resizing and the core's
    # rounding to the grid, but rise by 12%, as for the released block.
    lassign [tile_figures $env(CHECK_TILE_DEF)] tile_count tile_area tile_srams tile_flops tile_die
    set bad {}
    if {![llength $tiles]} {
        lappend bad "the top has no tile"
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
    set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    set flat_cells [expr {$top_area + $tile_count_all * $tile_area}]
    set flat_srams [expr {$sram_area + $tile_count_all * $tile_srams}]
    set utilization [expr {100.0 * ($flat_cells + $flat_srams) / $core_area}]
    set outlines 0.0
    foreach inst $tiles {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        set outlines [expr {$outlines + ($ux - $lx) * ($uy - $ly)}]
    }
    set own [expr {100.0 * ($top_area + $sram_area) / ($core_area - $outlines)}]
    set target [setting FLAT_UTILIZATION_TARGET]
    set text [format "%.1f%% counted flat over the core (cells %.0f um2, of them %d x %.0f in tiles, SRAMs %.0f um2, core %.0f um2), the top's own area %.1f%%, target %s%%" \
        $utilization $flat_cells $tile_count_all $tile_area $flat_srams $core_area $own $target]
    if {!($utilization >= $target - 2 && $utilization <= $target + 12)} {
        lappend bad "$text, outside $target-2 to $target+12%"
    } elseif {[llength $bad]} {
        puts "check_floorplan: $text"
    }
    report utilization $bad $text

    set tile_master [[ord::get_db] findMaster dpd_lane_tile]
    lassign $tile_die lx ly ux uy
    check_abstract $tile_master [um [expr {$ux - $lx}]] [um [expr {$uy - $ly}]]

    # Supply pins of the tile's abstract on M7
    set bad {}
    set supply 0
    if {$tile_master ne "NULL"} {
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
    }
    if {!$supply} {
        lappend bad "the tile's abstract has no supply pins"
    }
    report "tile supply" $bad "$supply supply pins of the tile's abstract, every shape on M7"

    # Straps of the top below M8 off the tiles
    # Only the M8 and M9 straps cross a tile, joining its M7 supply pins through their vias. Below M8 a strap would
    # meet the tile's obstructions on M1 to M5 and take the top's signal tracks on M6 and M7.
    set bad {}
    set crossing 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                foreach box $boxes {
                    lassign $box lx ly ux uy name
                    if {[$shape xMin] < $ux && $lx < [$shape xMax] && [$shape yMin] < $uy && $ly < [$shape yMax]} {
                        if {[$layer getRoutingLevel] < 8} {
                            lappend bad [format "%s %s on %s at (%.3f, %.3f) um over %s" [$net getName] \
                                [expr {[$shape isVia] ? "via" : "strap"}] [$layer getName] \
                                [um [$shape xMin]] [um [$shape yMin]] $name]
                        } else {
                            incr crossing
                        }
                        break
                    }
                }
            }
        }
    }
    report "straps over tiles" $bad "$crossing shapes of the top's grid cross the tiles, all on M8 and up"

    # Signal wires of the top over the tiles on M6 and M7 only
    # A wire may end on a tile pin, so a shape on a pin's layer passes when its part over the tile lies within the
    # pin grown by 0.1 um, which holds the wire's half width and line end. Every other shape below M6 over a tile fails.
    set grow [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
    set widest 0
    set access {}
    foreach inst $tiles {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set geometry [[lindex [$mterm getMPins] 0] getGeometry]
            if {![llength $geometry] || [[lindex $geometry 0] getTechLayer] eq "NULL"} continue
            set layer [[[lindex $geometry 0] getTechLayer] getName]
            set box [$iterm getBBox]
            lappend access [list $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            set widest [expr {max($widest, [$box xMax] - [$box xMin] + 2 * $grow)}]
        }
    }
    set access [lsort -integer -index 1 $access]
    set starts [lmap entry $access {lindex $entry 1}]
    set bad {}
    set landed 0
    lassign $wires signal special vias shapes
    foreach shape $shapes {
        lassign $shape net layer lx ly ux uy
        foreach box $boxes {
            lassign $box box_lx box_ly box_ux box_uy name
            if {!($lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy)} continue
            set in_lx [expr {max($lx, $box_lx)}]
            set in_ly [expr {max($ly, $box_ly)}]
            set in_ux [expr {min($ux, $box_ux)}]
            set in_uy [expr {min($uy, $box_uy)}]
            set allowed 0
            set last [lsearch -sorted -integer -bisect $starts $in_lx]
            for {set index $last} {$index >= 0} {incr index -1} {
                lassign [lindex $access $index] pin_layer pin_lx pin_ly pin_ux pin_uy
                if {$pin_lx < $in_lx - $widest} break
                if {$pin_layer eq $layer && $in_lx >= $pin_lx && $in_ux <= $pin_ux && $in_ly >= $pin_ly && $in_uy <= $pin_uy} {
                    set allowed 1
                    break
                }
            }
            if {$allowed} {
                incr landed
            } else {
                lappend bad [format "%s on %s at (%.3f, %.3f) um over %s" $net $layer [um $in_lx] [um $in_ly] $name]
            }
            break
        }
    }
    set text [expr {[dict size $signal] ? "below M6 only $landed shapes over the tiles, each ending on a tile pin" : "no signal wires yet"}]
    report "signals over tiles" $bad $text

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

    # Pin sides: capture west, residual and weight east, clk and rst_n south under the centre column, the rest south
    # under the east column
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
        } elseif {$want eq "south" && $name in {clk rst_n}} {
            if {[um [$box xMin]] < $centre_lx || [um [$box xMax]] > $centre_ux} {
                lappend bad [format "%s at x %.3f um is not under the centre column, from %.3f to %.3f um" $name \
                    [um [$box xCenter]] $centre_lx $centre_ux]
            }
        } elseif {$want eq "south" && [um [$box xMin]] < $east_edge} {
            lappend bad [format "%s at x %.3f um is not under the east column, east of %.3f um" $name [um [$box xCenter]] $east_edge]
        }
    }
    report pins $bad "$counted signal pins: capture west, residual and weight east, clk and rst_n south under the centre column, APB, its clock and reset and scan south under the east column"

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
    foreach lef [concat $env(CHECK_LEFS) $env(CHECK_TILE_LEF)] {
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
