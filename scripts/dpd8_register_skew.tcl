# Register clock skew of the eight-lane top, tiles included
# Every register of the top counts at its clock pin, and each tile's registers at the arrival on its clk pin plus the
# insertion delay that its timing model gives at the pin's slew. Prints the spread at one corner, the units' means,
# and the earliest and latest registers with the clock gate that they hang on.

foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::scan_en_free 1
set ::clock_tree_built 1
source $::env(SKEW_SDC)
source [file join $::env(PROJECT_DIR) flow wire_rc.tcl]
if {[info exists ::env(SKEW_SPEF)]} {
    read_spef $::env(SKEW_SPEF)
} elseif {[info exists ::env(SKEW_GUIDES)]} {
    read_guides $::env(SKEW_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
source [file join $::env(PROJECT_DIR) flow top8 tile_clock.tcl]
set model [lindex [lsearch -all -inline $::env(SKEW_LIBS) *dpd_lane_tile_*] 0]

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return $late
}

# Clock gate above a register, or clk
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

set block [ord::get_db_block]
set srams {}
set latencies {}
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dpd_lane_tile"} {
        set pin [sta::db_to_sta_pin [$inst findITerm clk]]
        set arrival [late_arrival $pin]
        set latency [expr {$arrival + [tile_insertion $model [get_property $pin slew_max]]}]
        lappend latencies [list $latency [$inst getName] tile]
        dict lappend units tiles $latency
        continue
    }
    if {[string match fakeram_* [$master getName]]} {
        lappend srams $inst
        continue
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    set arrival [late_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
    if {$arrival eq ""} continue
    lappend latencies [list $arrival [$inst getName] [clock_root [$inst findITerm CLK]]]
    regexp {^u_dpd\.([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit
    dict lappend units $unit $arrival
}
set sorted [lsort -real -index 0 $latencies]
set values [lmap entry $sorted {lindex $entry 0}]
set count [llength $values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
puts [format "register_skew: %d registers and 8 tiles, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [expr {$count - 8}] [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
foreach pct {1 5 50 95 99} {
    puts [format "register_skew: %2d%% %.1f ps" $pct [lindex $values [expr {int($pct / 100.0 * ($count - 1))}]]]
}
dict for {unit list} $units {
    set sorted_unit [lsort -real $list]
    puts [format "register_skew: unit %-14s %5d registers, %.1f to %.1f ps, mean %.1f ps" $unit [llength $list] \
        [lindex $sorted_unit 0] [lindex $sorted_unit end] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
}
# Lead of each SRAM's clock over its unit's registers
foreach inst $srams {
    regexp {^u_dpd\.([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit
    set list [dict get $units $unit]
    set unit_mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    set arrival [late_arrival [sta::db_to_sta_pin [$inst findITerm clk]]]
    puts [format "register_skew: SRAM %s clocked %.1f ps before its unit's %d registers (mean %.1f ps)" [$inst getName] \
        [expr {$unit_mean - $arrival}] [llength $list] $unit_mean]
}
if {[info exists ::env(SKEW_DUMP)]} {
    set dump [open $::env(SKEW_DUMP) w]
    foreach entry $sorted {
        puts $dump [join $entry "\t"]
    }
    close $dump
}
foreach entry [concat [lrange $sorted 0 9] [lrange $sorted end-19 end]] {
    puts [format "register_skew: %.1f ps %s under %s" {*}$entry]
}
