# Timing and cell report of a stage at one corner

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::scan_en_free 1
if {[info exists ::env(REPORT_PERIOD)]} {
    set ::core_period $::env(REPORT_PERIOD)
}
if {[info exists ::env(REPORT_CLOCK_TREE)]} {
    set ::clock_tree_built 1
}
source $::env(REPORT_SDC)
source [file join [file dirname [info script]] wire_rc.tcl]

# Annotate the wires
# A routed layout is extracted, a globally routed one is estimated from its guides, and any other from placement.
if {[info exists ::env(REPORT_EXTRACT)]} {
    extract_parasitics -ext_model_file $::env(REPORT_EXTRACT) -for_timing
} elseif {[info exists ::env(REPORT_GUIDES)]} {
    read_guides $::env(REPORT_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Count cells by kind and threshold
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create instances 0 cells 0 macros 0 taps 0 fillers 0 flops 0 clock_gates 0 clock_buffers 0 hold_buffers 0 lvt 0 slvt 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts instances
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts fillers
        continue
    }
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(SDF|DFF)} $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(clkbuf|clkload|clkinv|sram_clock_)} [$inst getName]]} {
        dict incr counts clock_buffers
    } elseif {[regexp {^hold\d+$} [$inst getName]]} {
        dict incr counts hold_buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts lvt
    }
}

# Write the figures
set out [open $::env(REPORT_FILE) w]
puts $out "corner $::env(REPORT_CORNER)"
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
dict for {name count} $counts {
    puts $out "$name $count"
}
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

# Hold at the SRAM inputs
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "direction == input"] {
    if {![regexp {/clk$} [get_full_name $pin]]} {
        lappend sram_inputs $pin
    }
}
set sram_paths [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1 -endpoint_path_count 1]
set sram_hold [expr {[llength $sram_paths] ? [get_property [lindex $sram_paths 0] slack] : "none"}]
puts $out "sram_hold_wns_ps [expr {$sram_hold eq "none" ? $sram_hold : [format %.1f $sram_hold]}]"
puts $out "sram_inputs [llength $sram_inputs]"

# Count the hold buffers in front of the SRAM inputs
# A hold buffer stands in front of an SRAM input when a chain of hold buffers alone leads from it to the pin.
set sram_hold_buffers [dict create]
foreach pin $sram_inputs {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set inst [get_cells -of_objects $drivers]
        if {![regexp {^hold\d+$} [get_name $inst]] || [dict exists $sram_hold_buffers [get_name $inst]]} break
        dict set sram_hold_buffers [get_name $inst] 1
        set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
}
puts $out "sram_hold_buffers [dict size $sram_hold_buffers]"

# Setup at the enables of the SRAM clock gates
# Each gate is clocked ahead of its unit's registers, so its enable has that much less of the period.
set gate_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "direction == input"] {
    if {![regexp {/clk$} [get_full_name $pin]]} continue
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend gate_enables [get_pins -of_objects $cell -filter "direction == input && name == ENA"]
            break
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}
set gate_setup none
if {[llength $gate_enables]} {
    set gate_paths [find_timing_paths -path_delay max -to $gate_enables -group_path_count 1 -endpoint_path_count 1]
    if {[llength $gate_paths]} {
        set gate_setup [format %.1f [get_property [lindex $gate_paths 0] slack]]
    }
}
puts $out "sram_gates [llength $gate_enables]"
puts $out "sram_gate_setup_wns_ps $gate_setup"

# Count the instances on failing paths
# At the ECO period this is the work that the ECO would face, against its budget of 5% of instances, fillers aside.
set failing {}
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        dict set failing [get_full_name [get_property $pin instance]] 1
    }
}
puts $out "failing_path_instances [dict size $failing]"
puts $out [format "failing_path_instances_pct %.2f" \
    [expr {100.0 * [dict size $failing] / ([dict get $counts instances] - [dict get $counts fillers])}]]
close $out
puts [read [open $::env(REPORT_FILE)]]

# Write the worst paths
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::env(REPORT_FILE).setup_paths
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 > $::env(REPORT_FILE).hold_paths
