# Clock figures for integration

set label "$::env(FIGURES_REVISION) $::env(FIGURES_CORNER)"

# Read the libraries, the layout and the functional constraints
foreach lib $::env(FIGURES_LIBS) {
    read_liberty $lib
}
read_db $::env(FIGURES_DB)
set ::clock_tree_built 1
if {[info exists ::env(FIGURES_PERIOD)] && $::env(FIGURES_PERIOD) ne ""} {
    set ::core_period $::env(FIGURES_PERIOD)
}
source $::env(FIGURES_SDC)
read_spef $::env(FIGURES_SPEF)
puts "integration-figures: $label: worst setup slack [format %.1f [worst_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps"

# Take a clock pin's arrival midway between early and late
# The constraints derate early and late alike, so the midpoint is the tree's own delay, as the sign-off measures it.
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc clock_of {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

# Find the SRAM masters
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

# Sort the register clock pins by clock, SRAMs apart
set clock_pin_of [dict create]
set register_times [dict create]
set macro_times [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set names [clock_of $pin]
    if {[llength $names] != 1} {
        incr unclocked
        continue
    }
    set name [lindex $names 0]
    set time [arrival $pin]
    if {[get_property $inst ref_name] in $macros} {
        dict lappend macro_times $name $time
    } else {
        dict lappend register_times $name $time
        dict set clock_pin_of [get_full_name $inst] $pin
    }
}
if {$unclocked} {
    puts "integration-figures: $label: note: $unclocked register clock pins take no clock or more than one, and are left out"
}

# Report the insertion delay of each clock
set means [dict create]
foreach name {clk apb_pclk} {
    if {![dict exists $register_times $name]} {
        puts "integration-figures: $label: FAIL, $name reaches no register"
        exit 1
    }
    set times [dict get $register_times $name]
    lassign [span $times] low average high
    dict set means $name $average
    puts [format "integration-figures: %s: %s insertion delay %.1f ps mean, %.1f to %.1f ps over %d registers" \
        $label $name $average $low $high [llength $times]]
    if {[dict exists $macro_times $name]} {
        lassign [span [dict get $macro_times $name]] low average high
        puts [format "integration-figures: %s: %s at the SRAM clock pins %.1f to %.1f ps over %d SRAMs" \
            $label $name $low $high [llength [dict get $macro_times $name]]]
    }
}

# Find the registers behind each port group
# An input's registers are those whose data pins it reaches, an output's those that start its paths. An input that
# reaches a clock gate's enable, as wgt_ready does, is captured at the gate's own clock pin, which is kept apart.
proc gate_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            return $pin
        }
    }
    return ""
}

set groups {
    capture {cap_valid cap_data[*] cap_chain[*] cap_last cap_ready}
    residual {res_valid res_data[*]}
    weight {wgt_valid wgt_ready wgt_data[*] wgt_chain[*] wgt_last}
    scan {scan_in[*] scan_out[*]}
    apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] apb_prdata[*] apb_pready apb_pslverr}
}
set spread [dict create]
set gates [dict create]
dict for {group patterns} $groups {
    set found [dict create]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only]
        } else {
            set pins [get_fanin -to $port -startpoints_only]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [get_full_name $cell]
            if {[dict exists $clock_pin_of $inst]} {
                dict set found $inst [dict get $clock_pin_of $inst]
            } elseif {[string match ICG* [get_property $cell ref_name]] && [set gate [gate_clock_pin $cell]] ne ""} {
                dict set gates [get_name $port] $inst $gate
            }
        }
    }
    if {![dict size $found]} {
        puts "integration-figures: $label: FAIL, the $group ports reach no register"
        exit 1
    }

    # Report the group's registers by clock
    set by_clock [dict create]
    dict for {inst pin} $found {
        dict lappend by_clock [lindex [clock_of $pin] 0] [arrival $pin]
    }
    dict for {name times} $by_clock {
        lassign [span $times] low average high
        puts [format "integration-figures: %s: %s ports on %s: %d registers, %.1f to %.1f ps" \
            $label $group $name [llength $times] $low $high]
        dict lappend spread $name {*}$times
    }
}

# Report the spread of arrival at the port registers of each clock
dict for {name times} $spread {
    lassign [span $times] low average high
    set mean [dict get $means $name]
    set off [expr {max($high - $mean, $mean - $low)}]
    puts [format "integration-figures: %s: %s port registers %d, %.1f to %.1f ps, spread %.1f ps, at most %.1f ps from the mean" \
        $label $name [llength $times] $low $high [expr {$high - $low}] $off]
}

# Report the clock gates that capture an input
dict for {port found} $gates {
    set times [lmap {inst pin} $found { arrival $pin }]
    lassign [span $times] low average high
    puts [format "integration-figures: %s: %s enables %d clock gates, clocked %.1f to %.1f ps" \
        $label $port [llength $times] $low $high]
}
puts "integration-figures: $label: PASS"
