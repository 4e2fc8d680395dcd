# Probe of the router's design repair after global route on the eight-lane top
# Starts from the tree stage's database, routes globally as the flow does, and records each signal net's driver, loads,
# length by layer, worst slew and load against their limits. Then runs repair_design as the flow's global-route stage
# does, with the cures of nets that neighbours throw on (PROBE_NOISE_CURES=1, laypnr's default without
# set_signoff_aim) or off (0, set_signoff_parts -noise_cures 0), and writes which nets it buffered and what they were.
# PROBE_LIBS, PROBE_DB, PROBE_SDC, PROBE_OUT; PLATFORM_DIR, PROJECT_DIR, MIN/MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER,
# DONT_USE_CELLS as in the flow.

foreach lib $::env(PROBE_LIBS) {
    read_liberty $lib
}
read_db $::env(PROBE_DB)
read_sdc $::env(PROBE_SDC)
source [file join $::env(PROJECT_DIR) flow wire_rc.tcl]
source [file join $::env(PROJECT_DIR) flow fastroute.tcl]
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(PROBE_NOISE_CURES) eq "0"} {
    set_signoff_parts -noise_cures 0
}
puts "repair_probe: signoff parts [get_signoff_parts]"
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles' outlines, to tell nets into or over them
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_lane_tile"} {
        set box [$inst getBBox]
        lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc into_tile {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "dpd_lane_tile"} {
            return 1
        }
    }
    return 0
}

# Whether the pins' bounding box crosses a tile: a route between them goes over it
proc over_tile {net} {
    global tiles
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach tile $tiles {
        lassign $tile tx0 ty0 tx1 ty1
        if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} {
            return 1
        }
    }
    return 0
}

# One line a signal net: driver, loads, into a tile, pins across a tile, worst slew at a load
proc net_record {net} {
    set driver ""
    set loads 0
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} continue
        if {[$iterm isOutputSignal]} {
            set driver [get_full_name $pin]
        } elseif {[$iterm isInputSignal]} {
            incr loads
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
            }
        }
    }
    return [list $driver $loads [into_tile $net] [over_tile $net] $worst_slew]
}

set before [dict create]
set routed 0
set failed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set name [$net getName]
    if {[catch {net_record $net} record]} {
        if {[incr failed] <= 3} {
            puts "repair_probe: net $name not recorded: $record"
        }
        continue
    }
    dict set before $name $record
    incr routed
}
puts "repair_probe: $routed signal nets recorded before the repair, $failed not"

# Limits that the design must meet, before the repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PROBE_OUT).limits_before.txt
set violations [llength [regexp -all -inline {VIOLATED} [read [set file [open $::env(PROBE_OUT).limits_before.txt]]]]]
close $file
puts "repair_probe: $violations lines of slew, capacitance or fanout violations before the repair"

# Sample nets: length by layer of their global routes and the slew at each load
set samples [expr {[info exists ::env(PROBE_SAMPLE)] ? $::env(PROBE_SAMPLE) : {}}]
proc load_slews {net} {
    set text {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::db_to_sta_pin $iterm]
            lappend text [format "%s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
        }
    }
    return [join $text ", "]
}
foreach name $samples {
    set net [$block findNet $name]
    puts "repair_probe: sample $name before: driver [lindex [dict get $before $name] 0], loads: [load_slews $net]"
    report_wire_length -net $name -global_route -verbose
}

set insts_before {}
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] 1
}
repair_design -verbose

# The new buffers, and the net of the original driver that each chain hangs from
set added 0
set nets_buffered [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]} continue
    incr added
    set input [$inst findITerm A]
    if {$input eq "NULL"} continue
    set net [$input getNet]
    # Walk up through new buffers to the net of a driver that was there before
    set steps 0
    while {$net ne "NULL" && $steps < 50} {
        incr steps
        set drv [$net getFirstOutput]
        if {$drv eq "NULL" || [dict exists $insts_before [[$drv getInst] getName]]} break
        set net [[[$drv getInst] findITerm A] getNet]
    }
    if {$net ne "NULL"} {
        dict incr nets_buffered [$net getName]
        if {[$net getName] in $samples} {
            set output [[$inst findITerm Y] getNet]
            puts "repair_probe: sample [$net getName] after: [[$inst getMaster] getName] $name, its loads: [load_slews $output]"
        }
    }
}
puts "repair_probe: $added new cells on [dict size $nets_buffered] nets of drivers that were there before"

set out [open $::env(PROBE_OUT) w]
puts $out "net\tdriver\tloads\tinto_tile\tover_tile\tworst_load_slew_ps\tbuffers"
set into 0
set over 0
dict for {name count} $nets_buffered {
    if {![dict exists $before $name]} {
        puts $out "$name\t?\t?\t?\t?\t?\t$count"
        continue
    }
    lassign [dict get $before $name] driver loads in ov slew
    incr into $in
    incr over $ov
    puts $out [format "%s\t%s\t%d\t%d\t%d\t%.1f\t%d" $name $driver $loads $in $ov $slew $count]
}
close $out
foreach name $samples {
    puts "repair_probe: sample $name after: the driver's loads: [load_slews [$block findNet $name]]"
}
puts "repair_probe: buffered nets into a tile $into, with pins across a tile $over; table in $::env(PROBE_OUT)"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PROBE_OUT).limits_after.txt
