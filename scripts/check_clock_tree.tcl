# Clock tree skew, insertion delay and slew

set db $::env(CLOCK_TREE_DB)
set label "$::env(CLOCK_TREE_MODE) $::env(CLOCK_TREE_CORNER)"
set macro_pattern "fakeram*"
if {[info exists ::env(CLOCK_TREE_MACROS)]} {
    set macro_pattern $::env(CLOCK_TREE_MACROS)
}

# Read the libraries and the layout
puts "clock-tree: $label: reading [llength $::env(CLOCK_TREE_LIBS)] libraries"
foreach lib $::env(CLOCK_TREE_LIBS) {
    read_liberty $lib
}
puts "clock-tree: $label: reading $db"
if {[string match *.def $db]} {
    foreach lef $::env(CLOCK_TREE_LEFS) {
        read_lef $lef
    }
    read_def $db
} else {
    read_db $db
}

# Read the constraints against a built tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Annotate the wires
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    puts "clock-tree: $label: reading $::env(CLOCK_TREE_SPEF)"
    read_spef $::env(CLOCK_TREE_SPEF)
} else {
    puts "clock-tree: $label: estimating wires from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Find the slew limits of clock paths
# The constraints are written back out, so that the limits come as the timer holds them.
set limits [dict create]
set written $::env(CLOCK_TREE_WORK)/constraints.sdc
write_sdc -no_timestamp $written
set handle [open $written]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_max_transition\s+(.*)-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> before value names]} {
        foreach name $names {
            dict set limits $name $value
        }
    }
}
close $handle
if {[info exists ::env(CLOCK_TREE_SLEW_LIMIT)] && $::env(CLOCK_TREE_SLEW_LIMIT) ne ""} {
    puts "clock-tree: $label: slew limit of $::env(CLOCK_TREE_SLEW_LIMIT) ps given for every clock"
    foreach clock [all_clocks] {
        dict set limits [get_name $clock] $::env(CLOCK_TREE_SLEW_LIMIT)
    }
}

# Update the timing
set worst [worst_slack -max]
puts "clock-tree: $label: timing updated, worst setup slack [format %.1f $worst] ps"

proc has_clock {pin name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $name} {
            return 1
        }
    }
    return 0
}

# Walk a clock's network from its sources
# A cell that passes the clock on is part of the tree, and a register or macro clock pin ends it. A mux input
# whose clock the mode blocks while the other clock passes is left out.
proc walk_tree {name macro_pattern} {
    set pins {}
    set registers {}
    set macros {}
    set cells [dict create]
    set data_loads 0
    set frontier {}
    foreach source [get_property [get_clocks $name] sources] {
        lappend frontier $source
    }
    set seen [dict create]
    while {[llength $frontier]} {
        set driver [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        lappend pins $driver
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_name [get_full_name $load]
            if {[dict exists $seen $load_name] || ![has_clock $load $name]} {
                continue
            }
            dict set seen $load_name 1
            lappend pins $load
            set inst [get_cells -of_objects $load]
            set cell [get_property $inst ref_name]
            set onward {}
            set other_clock 0
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                if {[has_clock $output $name]} {
                    lappend onward $output
                } elseif {[llength [get_property $output clocks]]} {
                    set other_clock 1
                }
            }
            if {[llength $onward]} {
                dict set cells [get_full_name $inst] $cell
                lappend frontier {*}$onward
            } elseif {[string match $macro_pattern $cell]} {
                lappend macros $load
            } elseif {[get_property $load is_register_clock]} {
                lappend registers $load
            } elseif {!$other_clock} {
                incr data_loads
            }
        }
    }
    return [dict create pins $pins registers $registers macros $macros cells $cells data_loads $data_loads]
}

proc arrivals {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [list $late $early]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Unit of an instance, its name up to the lane or the top-level unit
proc macro_unit {name} {
    if {[regexp {^(g_lane\[\d+\]\.u_lane)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Clock pin of the gate that feeds a macro, through buffers and inverters
proc macro_gate_pin {pin} {
    while 1 {
        set driver ""
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell]} {
            return [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        }
        if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $cell]} {
            return ""
        }
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == A"]
    }
}

# Report each clock
set failures {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set tree [walk_tree $name $macro_pattern]
    set registers [dict get $tree registers]
    set macros [dict get $tree macros]
    set sinks [concat $registers $macros]
    set kinds [dict create buffers 0 inverters 0 gates 0 other 0]
    dict for {inst cell} [dict get $tree cells] {
        if {[regexp {^(BUF|HB|CKBUF)} $cell]} {
            dict incr kinds buffers
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            dict incr kinds inverters
        } elseif {[string match ICG* $cell]} {
            dict incr kinds gates
        } else {
            dict incr kinds other
        }
    }
    puts [format "clock-tree: %s %s: %d register and %d macro clock pins, %d buffers, %d inverters, %d clock gates, %d other tree cells" \
        $label $name [llength $registers] [llength $macros] [dict get $kinds buffers] [dict get $kinds inverters] \
        [dict get $kinds gates] [dict get $kinds other]]
    if {[dict get $tree data_loads]} {
        puts "clock-tree: $label $name: note: the clock also reaches [dict get $tree data_loads] pins that are neither clock pins nor tree cells"
    }
    if {![llength $sinks]} {
        lappend failures "$name reaches no register"
        continue
    }
    if {[dict get $kinds buffers] + [dict get $kinds inverters] == 0} {
        lappend failures "$name has no tree: its [llength $sinks] clock pins hang on the source net and clock gates alone"
        continue
    }

    # Insertion delay and skew over all sinks
    lassign [arrivals $sinks] late early
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    puts [format "clock-tree: %s %s: insertion delay %.1f to %.1f ps, mean %.1f, earliest %.1f; skew %.1f ps over all %d sinks" \
        $label $name $late_min $late_max [mean $late] [tcl::mathfunc::min {*}$early] [expr {$late_max - $late_min}] [llength $sinks]]
    if {[llength $macros] && [llength $registers]} {
        set register_late [lindex [arrivals $registers] 0]
        set macro_late [lindex [arrivals $macros] 0]
        puts [format "clock-tree: %s %s: registers %.1f to %.1f ps, macros %.1f to %.1f ps, macros %.1f ps ahead of the register mean" \
            $label $name [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late] \
            [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late] \
            [expr {[mean $register_late] - [mean $macro_late]}]]
    }

    # Lead and slew at each macro
    # A macro leads the registers of its own unit, the instances that share its name up to the unit, and its gate
    # is the clock gate met first on the way back from its clock pin.
    if {[llength $macros] && [llength $registers]} {
        set register_slews {}
        foreach pin $registers {
            lappend register_slews [get_property $pin slew_max]
        }
        puts [format "clock-tree: %s %s: register clock pins slew %.1f ps mean, %.1f ps worst" \
            $label $name [mean $register_slews] [tcl::mathfunc::max {*}$register_slews]]
        set unit_arrivals [dict create]
        foreach pin $registers {
            set unit [macro_unit [get_full_name [get_cells -of_objects $pin]]]
            dict lappend unit_arrivals $unit [get_property $pin arrival_max_rise]
        }
        foreach pin $macros {
            set inst [get_full_name [get_cells -of_objects $pin]]
            set unit [macro_unit $inst]
            if {![dict exists $unit_arrivals $unit]} {
                lappend failures "$inst: no register of its unit $unit is on $name"
                continue
            }
            set gate_pin [macro_gate_pin $pin]
            set gate_text "no clock gate"
            if {$gate_pin ne ""} {
                set gate_text [format "gate %s slew %.1f ps" [get_full_name $gate_pin] [get_property $gate_pin slew_max]]
            }
            puts [format "clock-tree: %s %s: macro %s leads its unit's %d registers by %.1f ps, pin slew %.1f ps, %s" \
                $label $name $inst [llength [dict get $unit_arrivals $unit]] \
                [expr {[mean [dict get $unit_arrivals $unit]] - [get_property $pin arrival_max_rise]}] \
                [get_property $pin slew_max] $gate_text]
        }
    }

    # Slew at every pin of the tree
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    set limit ""
    if {[dict exists $limits $name]} {
        set limit [dict get $limits $name]
    }
    foreach pin [dict get $tree pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
        }
    }
    if {$limit eq ""} {
        puts [format "clock-tree: %s %s: worst slew %.1f ps at %s, over %d pins; the constraints set no clock slew limit" \
            $label $name $worst_slew $worst_pin [llength [dict get $tree pins]]]
    } else {
        puts [format "clock-tree: %s %s: worst slew %.1f ps at %s, over %d pins, limit %s ps" \
            $label $name $worst_slew $worst_pin [llength [dict get $tree pins]] $limit]
        if {$over} {
            lappend failures [format "%s: %d pins over the slew limit of %s ps, worst %.1f ps at %s" $name $over $limit $worst_slew $worst_pin]
        }
    }
}

# Verdict
foreach failure $failures {
    puts "clock-tree: $label: $failure"
}
if {[llength $failures]} {
    puts "clock-tree: $label: FAIL"
    exit 1
}
puts "clock-tree: $label: PASS"
