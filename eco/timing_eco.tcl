# Timing ECO round on the routed database

# Read the libraries of both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)

# Read both modes at the ECO period
set ::core_period $::env(ECO_PERIOD)
set ::env(FLOW_SDC) [file join $::env(PROJECT_DIR) constraints func.sdc]
set ::env(SLOW_LIB_FILES) $::env(ECO_SLOW_LIBS)
set ::env(FAST_LIB_FILES) $::env(ECO_FAST_LIBS)
source [file join $::env(PROJECT_DIR) flow shift_mode.tcl]
source [file join $::env(PROJECT_DIR) flow wire_rc.tcl]
set_dont_use $::env(ECO_DONT_USE)

# Extract the routed wires
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
extract_parasitics -ext_model_file $rules -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "timing_eco: start setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Sum the area of the logic cells
proc logic_area {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    return $area
}

# Note every cell before the round
set start_area [logic_area $block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Take out the fillers and decaps
# Their masters are noted, so that the same ones fill the rows again.
set filler_masters {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name] && $name ni $filler_masters} {
        lappend filler_masters $name
    }
}
remove_fillers
global_route -start_incremental

# One clock pin on each leaf net that clocks cells of a pattern
proc leaf_clock_pins {pattern} {
    set pins [dict create]
    foreach cell [get_cells $pattern] {
        set clock_pin [lindex [get_pins -of_objects $cell -filter "name == CLK"] 0]
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        if {![dict exists $pins $net]} {
            dict set pins $net $clock_pin
        }
    }
    return [dict values $pins]
}

# Tree buffer a number of levels above a clock pin
proc tree_buffer {clock_pin levels} {
    set pin $clock_pin
    for {set level 0} {$level <= $levels} {incr level} {
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set pin [get_pins -of_objects $buffer -filter "name == A"]
    }
    return $buffer
}

# Worst setup slack at the data inputs of the registers below a tree buffer
proc cone_input_slack {buffer} {
    set worst 1e9
    foreach sink [cone_clock_pins $buffer] {
        foreach data [get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == input && name != CLK"] {
            set worst [expr {min($worst, [get_property $data slack_max])}]
        }
    }
    return $worst
}

# Register clock pins below a tree buffer, through buffers
proc cone_clock_pins {buffer} {
    set sinks {}
    set frontier [list $buffer]
    while {[llength $frontier]} {
        set cell [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            if {[regexp {^BUF} [get_property $next ref_name]]} {
                lappend frontier $next
            } else {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# Advance the clock of the late launch registers
# The sequencer state launches the longest paths, into the shift counts of the scalar unit, and its leaf buffers
# and the single-load buffers above them are the slowest stages of their branches. Larger buffers clock those
# registers earlier, while the tree keeps its topology. A change is taken back if an input of a register below
# the buffer then misses setup by more than before.
if {$::env(ECO_ADVANCE) ne ""} {
    foreach {pattern levels master} $::env(ECO_ADVANCE) {
        foreach clock_pin [leaf_clock_pins $pattern] {
            set leaf [tree_buffer $clock_pin $levels]
            set old_master [get_property $leaf ref_name]
            set before [cone_input_slack $leaf]
            replace_cell $leaf $master
            set worst_input [cone_input_slack $leaf]
            puts [format "timing_eco: tree buffer %s, %d levels above %s, from %s to %s, worst setup slack at its sinks' inputs %.1f ps" \
                [get_full_name $leaf] $levels $pattern $old_master $master $worst_input]
            if {$worst_input < 0 && $worst_input < $before} {
                replace_cell $leaf $old_master
                puts [format "timing_eco: %s taken back to %s, its sinks' worst was %.1f ps before" \
                    [get_full_name $leaf] $old_master $before]
            }
        }
    }
    puts [format "timing_eco: after the clock change setup %.1f ps" [worst_slack -max]]
}

# Delay the clock of the early capture registers
# The shift counts of the scalar unit sit behind clock gates whose branches reach them about 50 ps before the
# sequencer state that launches their longest paths. A smaller leaf buffer behind each gate clocks them later,
# and their own outputs have setup to spare. The change is taken back if any output of the leaf's registers then
# misses setup. Hold at their inputs is repaired below.
if {$::env(ECO_DELAY) ne ""} {
    foreach {pattern master} $::env(ECO_DELAY) {
        foreach clock_pin [leaf_clock_pins $pattern] {
            set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
            set old_master [get_property $leaf ref_name]
            replace_cell $leaf $master
            set worst_output 1e9
            foreach sink [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
                foreach output [get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == output"] {
                    set worst_output [expr {min($worst_output, [get_property $output slack_max])}]
                }
            }
            puts [format "timing_eco: leaf %s of %s from %s to %s, worst setup slack at its sinks' outputs %.1f ps" \
                [get_full_name $leaf] $pattern $old_master $master $worst_output]
            if {$worst_output < 0} {
                replace_cell $leaf $old_master
                puts "timing_eco: leaf [get_full_name $leaf] taken back to $old_master"
            }
        }
    }
    puts [format "timing_eco: after the capture clock change setup %.1f ps" [worst_slack -max]]
}

# Swap the capture registers of the worst paths to SLVT
# The repair below works on the gates of a path and leaves its capture register alone, though an SLVT scan flop
# needs a few ps less setup time than the LVT one of the same size and footprint.
set capture_swaps 0
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set register [get_property $pin instance]
    set master [get_property $register ref_name]
    if {![regexp {^(SDFH.*_ASAP7_75t_)L$} $master -> stem]} continue
    replace_cell $register ${stem}SL
    incr capture_swaps
}
puts [format "timing_eco: %d capture registers to SLVT, setup %.1f ps" $capture_swaps [worst_slack -max]]

# Repair setup by threshold voltage and size
# Only sizes, threshold swaps and swaps of like pins are allowed, so the logic stays as it was proved.
if {$::env(ECO_REPAIR_SETTINGS) ne ""} {
    source $::env(ECO_REPAIR_SETTINGS)
}
repair_timing -setup -sequence $::env(ECO_SETUP_MOVES) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
puts [format "timing_eco: after setup repair setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair hold at the fast corner in both modes
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts [format "timing_eco: after hold repair setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Legalize only the changed and new cells
# Every other placed cell is locked while the placer runs, and is placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Write the list of touched cells
set touched [open $::env(ECO_TOUCHED) w]
puts $touched "# Instances that ECO round $::env(ECO_ROUND) touched, written by eco/timing_eco.tcl (make eco)"
puts $touched "# instance\tchange\tfrom\tto"
set reroute {}
set counts [dict create threshold 0 size 0 added 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set location [$inst getLocation]
    if {![dict exists $start_cells $name]} {
        if {[string match FILLER* $master]} continue
        puts $touched "$name\tadded\t-\t$master"
        dict incr counts added
        lappend reroute $inst
        continue
    }
    lassign [dict get $start_cells $name] old_master x y
    set moved [expr {[lindex $location 0] != $x || [lindex $location 1] != $y}]
    if {$old_master ne $master} {
        set kind [expr {[regsub {_ASAP7_75t_S?L$} $old_master ""] eq [regsub {_ASAP7_75t_S?L$} $master ""] ? "threshold" : "size"}]
        puts $touched "$name\t$kind\t$old_master\t$master"
        dict incr counts $kind
        if {$kind eq "size" || $moved} {
            lappend reroute $inst
        }
    } elseif {$moved} {
        puts $touched "$name\tmoved\t$x,$y\t[join $location ,]"
        dict incr counts moved
        lappend reroute $inst
    }
}
close $touched
set touched_count [tcl::mathop::+ {*}[dict values $counts]]
set instances 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr instances
    }
}
puts [format "timing_eco: touched %d of %d instances (%.2f%%): %s" $touched_count $instances \
    [expr {100.0 * $touched_count / $instances}] $counts]
puts [format "timing_eco: cell area %.1f um2, %+.2f%%" [expr {double([logic_area $block]) / $dbu / $dbu}] \
    [expr {100.0 * ([logic_area $block] - $start_area) / $start_area}]]

# Take the wires off the nets of resized, moved and new cells
set nets [dict create]
foreach inst $reroute {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "timing_eco: [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the rows and connect the new cells to the grid
filler_placement $filler_masters
global_connect
check_placement

# Time the routed result
extract_parasitics -ext_model_file $rules -for_timing
puts [format "timing_eco: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_SDC)
