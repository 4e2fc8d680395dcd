# Repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Level setting, or its default where the level's config sets none
# The defaults are the four-lane block's.
proc level_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the constraints of both modes again against the built tree
# Port budgets count from the mean clock arrival at the registers, which exists only now. A level keeps its
# shift_mode.tcl and scan_order.tcl in LEVEL_FLOW_DIR.
set level_dir [level_setting LEVEL_FLOW_DIR $::env(FLOW_DIR)]
source [file join $level_dir shift_mode.tcl]

# Order the scan chains by clock leaf
source [file join $level_dir scan_order.tcl]
estimate_parasitics -placement

# Arrival of the rising clk edge at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "post_cts: no rising clk edge reaches [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Walk the ungated clk tree from the port
# Each net keeps its parity of inversions, so that only nets in phase with clk feed an SRAM.
set clk_net [[$block findBTerm clk] getNet]
set tree [list [list $clk_net 0]]
set trunk {}
set branches {}
for {set next 0} {$next < [llength $tree]} {incr next} {
    lassign [lindex $tree $next] net inverted
    set tree_loads {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend tree_loads $iterm
            set parity [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
            lappend tree [list [[$inst findITerm Y] getNet] $parity]
        } else {
            incr sinks
        }
    }
    if {[llength $tree_loads] && !$sinks} {
        lappend trunk $net
    }
    if {[llength $tree_loads] && !$inverted} {
        lappend branches [list $net [lindex $tree_loads 0]]
    }
}
puts "post_cts: clk tree of [llength $tree] ungated nets, [llength $trunk] trunk nets, [llength $branches] branches"

# Give the trunk a rule of double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Measure the registers and every branch at the fast corner
# A branch is offered at its first tree cell. With SRAM_TAP_AT_CLOCK_PIN set to 1, clk itself is offered at the
# core edge beside the clock pin instead, for a level whose root buffer stands far from its SRAMs.
set register_mean [mean_clock_arrival clk fast]
set pin_tap [level_setting SRAM_TAP_AT_CLOCK_PIN 0]
set candidates {}
foreach branch $branches {
    lassign $branch net iterm
    lassign [$iterm getAvgXY] found x y
    if {$pin_tap && $net eq $clk_net} {
        set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    }
    set arrival [clock_arrival [sta::db_to_sta_pin $iterm] fast]
    lappend candidates [list $net $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts [format "post_cts: register mean at the fast corner %.1f ps, %d branches measured" $register_mean [llength $candidates]]

# Give each SRAM gate a clock buffer, a place and a tap
# The SRAM's clock pin carries 25 fF, as much as 50 flops, and the gate is an x1 cell. A strong buffer beside the
# pin drives it with a sharp edge, the gate stands beside that buffer, and a tap buffer beside the tree cell that it
# feeds from drives the wire to the gate. No net is named like an instance, since parasitics files would then read
# the net's inner nodes as the instance's pins.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set halo $::env(MACRO_HALO_UM)
set srams {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set gated [$pin getNet]
    set gate [[$gated getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne "NULL"} {
        error "post_cts: [$inst getName] is not clocked by a gate that is off the tree"
    }
    set index [llength $srams]
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set gap [expr {round(($halo + 0.5) * $dbu)}]
    set buffer_y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $gap - [$buffer_master getHeight] : [$box yMax] + $gap}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $gated
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $buffer_y
    $gate setPlacementStatus PLACED
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_feed_$index]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    lappend srams [list $inst $tap [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $gate]
}
global_connect

# Sample the register clock pins of each SRAM's unit
# An SRAM is timed against the registers of its own lane or unit, whose mean arrival differs from the block's by
# up to 10 ps. Up to 200 pins a unit, spread over its registers, give that mean to a fraction of a picosecond.
# SRAM_UNIT_PATTERNS lists the expressions, tried in order, whose first group takes the unit from an instance name.
# A name that none of them matches belongs to the unit top.
proc sram_unit {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[regexp $pattern $name -> unit]} {
            return $unit
        }
    }
    return top
}
set unit_patterns [level_setting SRAM_UNIT_PATTERNS {^(g_lane\[\d+\]\.u_lane)\. ^([^.]+)\.}]
set unit_patterns [regexp -all -inline {\S+} $unit_patterns]
set unit_pins [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict lappend unit_pins [sram_unit [$inst getName] $unit_patterns] [$inst findITerm CLK]
    }
}
set sram_units {}
foreach sram $srams {
    set unit [sram_unit [[lindex $sram 0] getName] $unit_patterns]
    if {![dict exists $unit_pins $unit]} {
        error "post_cts: no register shares the unit $unit of [[lindex $sram 0] getName]"
    }
    set pins [dict get $unit_pins $unit]
    set step [expr {max(1, [llength $pins] / 200)}]
    set sample {}
    for {set next 0} {$next < [llength $pins]} {incr next $step} {
        lappend sample [lindex $pins $next]
    }
    dict set unit_pins $unit $sample
    lappend sram_units $unit
}
set sram_unit_pins [dict filter $unit_pins script {unit pins} {expr {$unit in $sram_units}}]

proc unit_means {unit_pins} {
    set means [dict create]
    dict for {unit pins} $unit_pins {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [clock_arrival [sta::db_to_sta_pin $pin] fast]}]
        }
        dict set means $unit [expr {$total / [llength $pins]}]
    }
    return $means
}

# Add or take out the delay stage between an SRAM's tap and its gate
# Without it the tap drives the gate's clock pin. With it a BUFx2 beside the gate comes between them, so that the
# tap still drives the long wire and the gate's clock pin keeps a sharp edge.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc set_delay_stage {block master index tap gate wanted} {
    set delay [$block findInst sram_clock_delay_$index]
    set feed [[$tap findITerm Y] getNet]
    if {$wanted && $delay eq "NULL"} {
        set delay [odb::dbInst_create $block $master sram_clock_delay_$index]
        $delay setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
        [$delay findITerm A] connect $feed
        set late [odb::dbNet_create $block sram_clock_late_$index]
        $late setSigType CLOCK
        [$delay findITerm Y] connect $late
        [$gate findITerm CLK] connect $late
    } elseif {!$wanted && $delay ne "NULL"} {
        set late [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $late
        [$gate findITerm CLK] connect $feed
    }
    if {$wanted} {
        $delay setLocation {*}[$gate getLocation]
    }
}

# Hang an SRAM's tap on a branch, with or without the delay stage
# A tap over 60 um from its SRAM is a BUFx8, else a BUFx4f.
proc connect_tap {block delay_master index sram choice} {
    lassign $sram inst tap pin_x pin_y gate
    lassign $choice net arrival x y stage
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    replace_cell [$tap getName] [expr {$distance > 60.0 ? "BUFx8_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
    set dbu [$block getDbUnitsPerMicron]
    $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set_delay_stage $block $delay_master $index $tap $gate $stage
}

# Feed each SRAM's tap from the branch nearest to its aim
# The aim is SRAM_CLOCK_LEAD_PS before the unit's register mean at the fast corner, where SRAM inputs need 58 ps of
# hold against about 30 ps of flop clock-to-output. The first pass takes the tap, the gate, the buffer and their
# wires at 45 ps and 0.25 ps/um, and each later pass corrects an SRAM that missed its window by what it measured.
# Branches over 100 um from the SRAM pay 1 ps/um, and each tap already on a branch 3 ps, so that the taps spread over
# the tree. An estimate more than 4 ps from the aim pays four times the excess, so that a crowded or distant branch
# wins over a lead outside the window. Tree levels lie about 25 ps apart, more than the window, so each branch is
# also offered with the delay stage, taken at 12 ps. A tap over 60 um away always gets the stage, so that the gate's
# clock pin is driven from beside it and not through the long wire (run r23's first base: 50 to 60 ps at SS there,
# against 41 ps at the worst register pin).
# An SRAM whose lead falls within SRAM_CLOCK_WINDOW_PS is settled. In the four-lane block the routed leads of run
# r23's tries came out up to 5 ps either side of the placement estimate, 1 ps more on average, and 25 to 40 ps must
# hold after routing, so the default aim is 31.5 ps, within 28 to 35 ps.
set early [level_setting SRAM_CLOCK_LEAD_PS 31.5]
lassign [level_setting SRAM_CLOCK_WINDOW_PS {28.0 35.0}] settle_low settle_high
set delay_step 12.0
set corrections [lrepeat [llength $srams] 45.0]
set chosen [lrepeat [llength $srams] {}]
set settled [lrepeat [llength $srams] 0]
set best_miss [lrepeat [llength $srams] 1e9]
set best_choice [lrepeat [llength $srams] {}]
foreach pass {1 2 3 4 5 6} {
    set means [unit_means $sram_unit_pins]
    set index 0
    foreach sram $srams {
        lassign $sram inst tap pin_x pin_y gate
        if {[lindex $settled $index]} {
            incr index
            continue
        }
        set best ""
        set best_cost 1e9
        set input [$tap findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set taps 0
            foreach iterm [$net getITerms] {
                if {[string match sram_clock_tap_* [[$iterm getInst] getName]]} {
                    incr taps
                }
            }
            foreach stage [expr {$distance > 60.0 ? {1} : {0 1}}] {
                set estimate [expr {$arrival + [lindex $corrections $index] + 0.25 * $distance + $stage * $delay_step}]
                set miss [expr {abs([dict get $means [lindex $sram_units $index]] - $early - $estimate)}]
                set cost [expr {$miss + 4.0 * max(0.0, $miss - 4.0) + max(0.0, $distance - 100.0) + 3.0 * $taps}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list {*}$candidate $stage]
                }
            }
        }
        connect_tap $block $delay_master $index $sram $best
        lset chosen $index $best
        incr index
    }
    estimate_parasitics -placement

    # Measure how early each SRAM is clocked
    set means [unit_means $sram_unit_pins]
    set index 0
    foreach sram $srams {
        lassign $sram inst tap pin_x pin_y
        lassign [lindex $chosen $index] net arrival x y stage
        set actual [clock_arrival [sta::db_to_sta_pin [$inst findITerm clk]] fast]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set lead [expr {[dict get $means [lindex $sram_units $index]] - $actual}]
        lset corrections $index [expr {$actual - $arrival - 0.25 * $distance - $stage * $delay_step}]
        lset settled $index [expr {$lead >= $settle_low && $lead <= $settle_high}]
        if {abs($lead - $early) < [lindex $best_miss $index]} {
            lset best_miss $index [expr {abs($lead - $early)}]
            lset best_choice $index [lindex $chosen $index]
        }
        puts [format "post_cts: pass %d, %s on %s%s, %.1f um away, clocked %.1f ps before its unit's registers" \
            $pass [$inst getName] [$net getName] [expr {$stage ? " with the delay stage" : ""}] $distance $lead]
        incr index
    }
}

# Go back to the best branch that a pass measured
# A pass moves every unsettled SRAM at once, and taps on a shared branch slow each other, so a later pass can end
# further from the aim than an earlier one.
set index 0
set restored 0
foreach sram $srams {
    if {[lindex $best_choice $index] ne [lindex $chosen $index]} {
        connect_tap $block $delay_master $index $sram [lindex $best_choice $index]
        lset chosen $index [lindex $best_choice $index]
        incr restored
    }
    lset settled $index [expr {[lindex $best_miss $index] <= max($early - $settle_low, $settle_high - $early)}]
    incr index
}
if {$restored} {
    estimate_parasitics -placement
}
puts "post_cts: $restored SRAMs taken back to the branch of an earlier pass"

# Trim each SRAM that is still outside the window by the size of its tap and the threshold of its feed
# A size moves the clock by a few ps either way, and SLVT in place of LVT in the tap, the delay stage, the gate and the
# pin buffer clocks the SRAM 4 to 6 ps earlier (run r23's third try), with the same footprints. Of these eight
# combinations the one that brings the lead nearest the aim is kept. Sizes under BUFx4f are left out: a BUFx2 tap on
# 114 um of wire gave its delay stage 110 ps of slew at SS in run r23's second try.
set means [unit_means $sram_unit_pins]
set index 0
set slvt_cells 0
foreach sram $srams {
    lassign $sram inst tap pin_x pin_y gate
    if {![lindex $settled $index]} {
        set mean [dict get $means [lindex $sram_units $index]]
        set pin [sta::db_to_sta_pin [$inst findITerm clk]]
        set others [list $gate [$block findInst sram_clock_buffer_$index]]
        set delay [$block findInst sram_clock_delay_$index]
        if {$delay ne "NULL"} {
            lappend others $delay
        }
        set bases {}
        foreach cell $others {
            lappend bases [regsub {_L$} [[$cell getMaster] getName] {}]
        }
        set best [list [regsub {_L$} [[$tap getMaster] getName] {}] L]
        set best_lead [expr {$mean - [clock_arrival $pin fast]}]
        foreach vt {L SL} {
            foreach cell $others base $bases {
                replace_cell [$cell getName] ${base}_$vt
            }
            foreach size {BUFx4f_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx12f_ASAP7_75t} {
                replace_cell [$tap getName] ${size}_$vt
                set lead [expr {$mean - [clock_arrival $pin fast]}]
                if {abs($lead - $early) < abs($best_lead - $early)} {
                    set best [list $size $vt]
                    set best_lead $lead
                }
            }
        }
        lassign $best size vt
        replace_cell [$tap getName] ${size}_$vt
        foreach cell $others base $bases {
            replace_cell [$cell getName] ${base}_$vt
        }
        if {$vt eq "SL"} {
            incr slvt_cells [expr {1 + [llength $others]}]
        }
        puts [format "post_cts: trim, %s with a %s tap%s, clocked %.1f ps before its unit's registers" \
            [$inst getName] ${size}_$vt [expr {$vt eq "SL" ? " and an SLVT feed" : ""}] $best_lead]
    }
    incr index
}
puts "post_cts: $slvt_cells SRAM feed cells in SLVT"

# Run the level's own steps ahead of the evening
# A hook is sourced in this script's scope, so it can read the branch measurements in candidates.
foreach script [level_setting POST_CTS_PRE_EVEN_TCL {}] {
    source $script
}

# Even out the register leaves after the SRAM taps
# The taps load branches of the built tree, which spread the register arrivals from the builder's 25 ps to 40 ps at
# the slow corner. Evening the tree brings them back to 30 ps (run r26).
source [file join $::env(PROJECT_DIR) tools even_clock_tree.tcl]

# Run the level's own steps ahead of the repair
foreach script [level_setting POST_CTS_PRE_REPAIR_TCL {}] {
    source $script
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
