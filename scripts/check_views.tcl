# Port timing of the routed block and of its timing model

set session $::env(VIEWS_SESSION)
set label $::env(VIEWS_LABEL)
set figures $::env(VIEWS_FIGURES)
set cell $::env(VIEWS_CELL)

proc fail {message} {
    puts "views: $::label: FAIL, $message"
    exit 1
}

# Read the ports of the block from its figures
proc block_ports {path} {
    set ports {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^port (\S+) direction (input|output) } $line -> name direction]} {
            lappend ports $name $direction
        }
    }
    close $handle
    return $ports
}

# Write a one-instance wrapper whose ports are those of the block
# Buses keep their ranges, so that the constraints find every bit under its own name.
proc write_wrapper {path ports cell} {
    set order {}
    set ranges [dict create]
    foreach {name direction} $ports {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            if {![dict exists $ranges $base]} {
                lappend order $base
                dict set ranges $base [list $direction $bit $bit]
            }
            lassign [dict get $ranges $base] direction high low
            dict set ranges $base [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
        } else {
            lappend order $name
            dict set ranges $name [list $direction]
        }
    }
    set handle [open $path w]
    puts $handle "// One instance of $cell under the ports of the block, written by scripts/check_views.tcl"
    puts $handle "module ${cell}_view ([join $order {, }]);"
    foreach base $order {
        lassign [dict get $ranges $base] direction high low
        if {$high eq ""} {
            puts $handle "  $direction $base;"
        } else {
            puts $handle "  $direction \[$high:$low\] $base;"
        }
    }
    puts $handle "  $cell u_block ([join [lmap base $order { format ".%s(%s)" $base $base }] {, }]);"
    puts $handle "endmodule"
    close $handle
}

if {$session eq "block"} {
    # Read the libraries and the routed block
    puts "views: $label: reading the routed block $::env(VIEWS_DB)"
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
    read_db $::env(VIEWS_DB)
    set ports {}
    foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set direction [get_property [get_ports $name] direction]
        if {$direction in {power ground}} {
            continue
        }
        if {$direction ni {input output}} {
            fail "$name is an $direction port, which the check cannot time"
        }
        lappend ports $name $direction
    }
} else {
    # Read the model and check its pins against the block's ports
    puts "views: $label: reading the model $::env(VIEWS_LIBERTY)"
    set ports [block_ports $::env(VIEWS_BLOCK)]
    if {![llength $ports]} {
        fail "no ports in $::env(VIEWS_BLOCK)"
    }
    read_liberty $::env(VIEWS_LIBERTY)
    if {[llength [get_lib_cells -quiet */$cell]] != 1} {
        fail "$::env(VIEWS_LIBERTY) holds no cell $cell"
    }
    set missing {}
    foreach {name direction} $ports {
        set pin [get_lib_pins -quiet */$cell/$name]
        if {![llength $pin]} {
            puts "views: $label: the model has no pin $name"
            dict set missing $name 1
        } elseif {[get_property $pin direction] ne $direction} {
            puts "views: $label: the model's pin $name is an [get_property $pin direction], the block's port an $direction"
            dict set missing $name 1
        }
    }

    # Link the model under the wrapper
    set wrapper [file join [file dirname $figures] wrapper.v]
    write_wrapper $wrapper $ports $cell
    read_verilog $wrapper
    link_design ${cell}_view
}

# Read the constraints as the views are written, with the budgets counted from the clock ports
# Once the tree is built, the constraints count every port budget from the clock pin of a register inside the
# block. The model has no such pin, so its ports would all differ by that register's clock arrival. The clocks are
# propagated here instead of by the constraints.
set ::timing_views 1
if {[info exists ::env(VIEWS_SCAN_EN_FREE)] && $::env(VIEWS_SCAN_EN_FREE) eq "1"} {
    # The views were written with scan_en free, so that the model keeps its arcs into the scan muxes
    set ::scan_en_free 1
}
if {[info exists ::env(VIEWS_PERIOD)] && $::env(VIEWS_PERIOD) ne ""} {
    set ::core_period $::env(VIEWS_PERIOD)
}
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: $label: clk at [format %.3f [get_property [get_clocks clk] period]] ps"

# Annotate the block's wires
if {$session eq "block"} {
    puts "views: $label: reading $::env(VIEWS_SPEF)"
    read_spef $::env(VIEWS_SPEF)
}
puts "views: $label: worst setup slack [format %.2f [worst_slack -max]] ps, worst hold slack [format %.2f [worst_slack -min]] ps"

# Find the worst path of a port by one check: port, direction, max or min
# A bound from an input that ends at a pin with no clock, such as a reset's path into a test mux that case analysis
# stops, has no form in a timing model, whose arcs end at its registers. Such a path is set aside in
# ::unclocked_bound, and the worst path to a register is returned where there is one.
proc worst_path {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    set clocked ""
    set ::unclocked_bound ""
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
        if {[get_property $path endpoint_clock_pin] ne "" || ![sta::PathEnd_is_path_delay $path]} {
            if {$clocked eq "" || [get_property $path slack] < [get_property $clocked slack]} {
                set clocked $path
            }
        }
    }
    if {$::session eq "block" && $worst ne "" && $clocked ne "" && $clocked ne $worst} {
        set ::unclocked_bound [get_property $worst slack]
        return $clocked
    }
    return $worst
}

# Find why the block times no path at a port
proc untimed_reason {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [get_full_name $port]} {
                return clock
            }
        }
    }
    if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
        return constant
    }
    if {![llength [get_pins -quiet -of_objects [get_property $port net]]]} {
        return unconnected
    }
    return unknown
}

# Write the worst setup and hold slack of every port
set handle [open $figures w]
puts $handle "# $session figures of $label in ps, written by scripts/check_views.tcl"
set count 0
foreach {name direction} $ports {
    set line "port $name direction $direction"
    if {$session eq "model" && [dict exists $missing $name]} {
        puts $handle "$line missing 1"
        incr count
        continue
    }
    set port [get_ports $name]
    foreach check {setup hold} delay {max min} {
        set path [worst_path $port $direction $delay]
        if {$path eq ""} {
            append line " $check none"
            continue
        }
        append line [format " %s %.3f" $check [get_property $path slack]]
        if {$::unclocked_bound ne ""} {
            append line [format " %s_unclocked_bound %.3f" $check $::unclocked_bound]
        }

        # Keep the model's arc, clock-to-output delay or constraint, which sets the tolerance
        # Both clocks rise at time zero and reach the model's pins at once, so an output's arrival is its delay.
        if {$session eq "model"} {
            if {$direction eq "output"} {
                set arc [get_property $path arrival]
            } else {
                set arc [sta::time_sta_ui [sta::PathEnd_margin $path]]
            }
            append line [format " %s_arc %.3f" $check $arc]
        }

        # Keep the capture clock's arrival where a bound ignores clock latency
        # A timing model has no form for such a bound. Its setup arc counts from the block's clock pin, so the
        # model's slack is larger by the early clock arrival at the capturing register.
        if {$session eq "block" && $check eq "setup"} {
            set clock_pin [get_property $path endpoint_clock_pin]
            if {$clock_pin ne "" && [sta::PathEnd_is_path_delay $path] && [sta::PathEnd_target_clk_delay $path] == 0} {
                append line [format " latency %.3f" [get_property $clock_pin arrival_min_rise]]
            }
        }
    }
    if {$session eq "block" && [string match "* setup none hold none*" "$line "]} {
        append line " untimed [untimed_reason $port]"
    }
    puts $handle $line
    incr count
}
puts $handle "end $count"
close $handle
puts "views: $label: wrote the figures of $count ports to $figures"
