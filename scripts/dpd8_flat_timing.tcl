# Flat timing of the eight-lane derivative at one corner and mode

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out [open $::env(TIMING_PART) w]
set start [clock seconds]

proc progress {text} {
    global corner mode start
    puts "flat-timing: $corner $mode: $text ([expr {[clock seconds] - $start}] s)"
    flush stdout
}

# Count, least, mean and most of the early or late arrivals of a group
proc figures {pairs index} {
    set values [lmap pair $pairs {lindex $pair $index}]
    return [format "%d %.1f %.1f %.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

if {[catch {
    # Read the libraries of the corner and both levels' netlists
    # The tile's netlist comes first, so that the top links its module in place of a timing model.
    foreach lib $::env(TIMING_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(TIMING_TILE_NETLIST)
    read_verilog $::env(TIMING_TOP_NETLIST)
    link_design almach_dpd8
    set tiles [get_cells -filter "ref_name == dpd_lane_tile" *]
    if {[llength $tiles] != 8} {
        error "the top links [llength $tiles] tiles, not 8"
    }
    progress "linked [llength [get_cells *]] top instances and [llength $tiles] tiles"

    # Read the parasitics, each tile's under its instance
    read_spef $::env(TIMING_TOP_SPEF)
    foreach tile $tiles {
        read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TIMING_TILE_SPEF)
    }
    progress "read the parasitics"

    # Read the mode's constraints with the clock tree built
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    progress "read $::env(TIMING_SDC)"

    # Count the drivers without parasitics, and those of them with loads
    # Extraction writes nothing for a net without loads, such as an open output of a spare cell.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "report_parasitic_annotation gave no counts"
    }
    set loaded {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {[string match Found* $name]} break
        if {$name eq ""} continue
        set driver ""
        set net ""
        foreach pattern [list [string map {[ \\[ ] \\]} $name] $name] {
            if {[llength [set found [get_pins -quiet $pattern]]]} {
                set driver $found
                set net [get_nets -quiet -of_objects $found]
            } elseif {[llength [set found [get_ports -quiet $pattern]]]} {
                # Take a port's net by the port's name, since plain sta finds no net of a port
                set driver $found
                set net [get_nets -quiet $pattern]
            }
            if {$driver ne ""} break
        }
        if {$driver eq ""} {
            error "report_parasitic_annotation names $name, which is no pin or port"
        }
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads]} {
            lappend loaded $name
        }
    }
    puts $out "corner $corner"
    puts $out "mode $mode"
    puts $out "unannotated_drivers $unannotated"
    puts $out "unannotated_loaded_drivers [llength $loaded]"
    puts $out "partially_unannotated_drivers $partial"
    foreach name [lrange $loaded 0 9] {
        puts $out "unannotated_driver $name"
    }

    # Write the slack of every path
    puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
    foreach {side check} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "no $check path is timed"
        }
        puts $out [format "worst_%s_path %.1f %s %s" $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    progress "timed"

    # Worst paths that start or end in a tile
    # Every such path crosses a tile's pins, the clock pin aside.
    set boundary {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            if {[get_name $pin] ne "clk"} {
                lappend boundary $pin
            }
        }
    }
    set count $::env(TIMING_PATHS)
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack]
        if {![llength $paths]} {
            error "no $check path crosses a tile's pins"
        }
        puts $out [format "boundary_%s_wns_ps %.1f" $check [get_property [lindex $paths 0] slack]]
        foreach path $paths {
            puts $out [format "boundary_%s_path %.1f %s %s" $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        report_checks -through $boundary -path_delay $side -group_path_count 3 -endpoint_path_count 1 -digits 1 \
            -fields {input_pin slew cap} > $::env(TIMING_PATHS_FILE).$check
    }
    progress "reported the boundary paths"

    # Clock latency of the registers, the tiles' against the top's
    # Spare flops, whose clocks are tied low, and the SRAMs are left out.
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set name [get_full_name $pin]
        if {[regexp {(^|/)spare_} $name]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            error "$name has no clock arrival ($early, $late)"
        }
        set group [expr {[regexp {^u_dpd\.g_tiles\.g_lane\[(\d)\]\.u_lane/} $name -> lane] ? "lane$lane" : "top"}]
        dict lappend groups $group [list $early $late]
    }
    set tile_pairs {}
    foreach group [lsort [dict keys $groups]] {
        puts $out "latency_$group [figures [dict get $groups $group] 0] [figures [dict get $groups $group] 1]"
        if {$group ne "top"} {
            lappend tile_pairs {*}[dict get $groups $group]
        }
    }
    if {![dict exists $groups top] || ![llength $tile_pairs]} {
        error "found no registers of the top or of the tiles"
    }
    puts $out "latency_tiles [figures $tile_pairs 0] [figures $tile_pairs 1]"
    progress "measured the clock latency of [llength [dict get $groups top]] top and [llength $tile_pairs] tile registers"
    puts $out "end"
} message]} {
    puts "flat-timing: $corner $mode: FAIL, $message"
    close $out
    exit 1
}
close $out
