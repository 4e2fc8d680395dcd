# Timing report of a top stage, with the paths and clocks at the tile boundary

source [file join $::env(PROJECT_DIR) flow report_timing.tcl]

# Collect the tile pins
set tile_cells [get_cells -filter "ref_name == dpd_lane_tile" *]
set tile_inputs {}
set tile_outputs {}
set tile_clocks {}
foreach pin [get_pins -of_objects $tile_cells] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
        lappend tile_clocks $pin
    } elseif {[get_property $pin direction] eq "input" && ![string match lane_index* $name]} {
        lappend tile_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
        lappend tile_outputs $pin
    }
}

# Worst slack of a set of paths, or none
proc worst {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Report the paths into and out of the tiles
set out [open $::env(REPORT_FILE) a]
puts $out "tile_input_setup_wns_ps [worst [find_timing_paths -path_delay max -to $tile_inputs -group_path_count 1 -endpoint_path_count 1]]"
puts $out "tile_input_hold_wns_ps [worst [find_timing_paths -path_delay min -to $tile_inputs -group_path_count 1 -endpoint_path_count 1]]"
puts $out "tile_output_setup_wns_ps [worst [find_timing_paths -path_delay max -from $tile_outputs -group_path_count 1 -endpoint_path_count 1]]"
puts $out "tile_output_hold_wns_ps [worst [find_timing_paths -path_delay min -from $tile_outputs -group_path_count 1 -endpoint_path_count 1]]"

# Compare the tiles' register latency with the top's
# A tile's registers see the arrival at its clk pin plus the insertion delay that its timing model gives at the
# pin's slew.
source [file join $::env(PROJECT_DIR) flow top8 tile_clock.tcl]
set model [lindex [lsearch -all -inline $::env(REPORT_LIBS) *dpd_lane_tile_*] 0]
if {[info exists ::env(REPORT_CLOCK_TREE)] && [llength $tile_clocks]} {
    set latencies {}
    foreach pin $tile_clocks {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "report_timing: no rising clk edge reaches [get_full_name $pin]"
        }
        set arrival [expr {($early + $late) / 2.0}]
        set insertion [tile_insertion $model [get_property $pin slew_max]]
        lappend latencies [expr {$arrival + $insertion}]
        puts $out [format "tile_clock_pin %s %.1f %.1f" [get_full_name $pin] $arrival $insertion]
    }
    set top_mean [mean_clock_arrival clk]
    set tile_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $out [format "top_register_latency_ps %.1f" $top_mean]
    puts $out [format "tile_register_latency_ps %.1f" $tile_mean]
    puts $out [format "tile_minus_top_latency_ps %.1f" [expr {$tile_mean - $top_mean}]]
    puts $out [format "tile_minus_top_latency_min_ps %.1f" [expr {[tcl::mathfunc::min {*}$latencies] - $top_mean}]]
    puts $out [format "tile_minus_top_latency_max_ps %.1f" [expr {[tcl::mathfunc::max {*}$latencies] - $top_mean}]]
}
close $out
puts [exec grep -E "^(tile|top_)" $::env(REPORT_FILE)]

# Write the worst boundary paths
report_checks -path_delay max -to $tile_inputs -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::env(REPORT_FILE).tile_inputs
report_checks -path_delay max -from $tile_outputs -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::env(REPORT_FILE).tile_outputs
