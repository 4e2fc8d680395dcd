# SRAM clocks aimed again on the global routes

# Lead of each SRAM's clock over its unit's registers, on the wires that the tree will have
# The SRAMs are aimed after the tree on the placement's estimate, before the tree is evened and the port and state
# registers move, and on the top those steps and the routes moved the leads by -12 to +14 ps (run r39). Here each
# SRAM's feed, the tap, the clock gate and the buffer at the SRAM's pin, takes the sizes and threshold among those
# below that bring its lead nearest SRAM_REAIM_PS at the fast corner, on global-route estimates. Where that still
# leads by more than 4 ps too much, a BUFx2 delay stage beside the gate, as the post-CTS script uses, is tried too.
set block [ord::get_db_block]
set scene [expr {[info exists ::sram_reaim_scene] ? $::sram_reaim_scene : "fast"}]
proc reaim_arrival {pin scene} {
    if {$scene eq ""} {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
    } else {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram_reaim: no rising clk edge reaches [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Registers of each unit, up to 200 a unit
set unit_pins [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[regexp {^u_dpd\.([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
        dict lappend unit_pins $unit [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
}
dict for {unit pins} $unit_pins {
    set step [expr {max(1, [llength $pins] / 200)}]
    set sample {}
    for {set next 0} {$next < [llength $pins]} {incr next $step} {
        lappend sample [lindex $pins $next]
    }
    dict set unit_pins $unit $sample
}
proc unit_mean {pins scene} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [reaim_arrival $pin $scene]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Sizes and threshold of a feed nearest the aim
# cells: the feed's cells, tap first, pin buffer last. Leaves the best choice in place and returns its lead.
proc search_feed {cells pins pin scene aim} {
    set tap [lindex $cells 0]
    set buffer [lindex $cells end]
    set bases {}
    foreach cell $cells {
        lappend bases [regsub {_ASAP7_75t_(L|SL)$} [[$cell getMaster] getName] {}]
    }
    set best [list [expr {[unit_mean $pins $scene] - [reaim_arrival $pin $scene]}] [[$tap getMaster] getName] \
        [[$buffer getMaster] getName] [regsub {^.*_} [[[lindex $cells 1] getMaster] getName] {}]]
    foreach vt {L SL} {
        foreach cell [lrange $cells 1 end-1] base [lrange $bases 1 end-1] {
            replace_cell [$cell getName] ${base}_ASAP7_75t_$vt
        }
        foreach tap_size {BUFx4f BUFx6f BUFx8 BUFx12f} {
            replace_cell [$tap getName] ${tap_size}_ASAP7_75t_$vt
            foreach buffer_size {BUFx6f BUFx8 BUFx12f} {
                replace_cell [$buffer getName] ${buffer_size}_ASAP7_75t_$vt
                set lead [expr {[unit_mean $pins $scene] - [reaim_arrival $pin $scene]}]
                if {abs($lead - $aim) < abs([lindex $best 0] - $aim) - 0.5} {
                    set best [list $lead ${tap_size}_ASAP7_75t_$vt ${buffer_size}_ASAP7_75t_$vt $vt]
                }
            }
        }
    }
    lassign $best lead tap_master buffer_master vt
    foreach cell [lrange $cells 1 end-1] base [lrange $bases 1 end-1] {
        replace_cell [$cell getName] ${base}_ASAP7_75t_$vt
    }
    replace_cell [$tap getName] $tap_master
    replace_cell [$buffer getName] $buffer_master
    return [expr {[unit_mean $pins $scene] - [reaim_arrival $pin $scene]}]
}

# Corrections by SRAM for detailed routing
# From global route to the routed and extracted layout the leads moved by -2.9 to +4.8 ps, SRAM by SRAM, measured at
# the fast corner on the late edge by make dpd8-register-skew on two layouts of release 2.1 (run r49, tries 3 and 11),
# whose moves are averaged here. Each SRAM is aimed at SRAM_REAIM_PS plus its correction, so that its routed lead
# comes out near 32.5 ps, the middle of 25 to 40 ps.
set corrections {
    u_capture.u_store_a      -1.2
    u_capture.u_store_b      -0.3
    u_vector_store.u_q_a     -4.1
    u_vector_store.u_q_b     -2.8
    u_vector_store.u_r_a     -3.8
    u_vector_store.u_r_b     -2.7
    u_weight_store.u_store   -1.4
}

# Try the feeds of each SRAM
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    regexp {^u_dpd\.([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit
    regexp {^u_dpd\.(.*)\.u_macro$} [string map {\\ {}} [$inst getName]] -> short
    set aim [expr {$::env(SRAM_REAIM_PS) + [dict get $corrections $short]}]
    set pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set feed [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match sram_clock_buffer_* [$buffer getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
        error "sram_reaim: [$inst getName] has no clock feed of the post-CTS script"
    }
    set cells [list $gate $buffer]
    if {[string match sram_clock_delay_* [$feed getName]]} {
        set cells [linsert $cells 0 $feed]
        set feed [[[[$feed findITerm A] getNet] getFirstOutput] getInst]
    }
    set cells [linsert $cells 0 $feed]
    set pins [dict get $unit_pins $unit]
    set before [expr {[unit_mean $pins $scene] - [reaim_arrival $pin $scene]}]
    set lead [search_feed $cells $pins $pin $scene $aim]
    set staged ""
    # Add a delay stage beside the gate and search again, twice at most while the lead stays over the aim
    # A feed that already has one from the post-CTS script gets a second and a third. One stage left the r pair's
    # first SRAM 7 ps over its aim and 1.6 ps over the window once routed (run r49, try 11).
    regexp {_(\d+)$} [$buffer getName] -> index
    foreach suffix {"" _second _third} {
        if {$lead <= $aim + 4.0} break
        set name sram_clock_delay_${index}${suffix}
        if {[$block findInst $name] ne "NULL"} continue
        set delay [odb::dbInst_create $block $delay_master $name]
        $delay setLocation {*}[$gate getLocation]
        $delay setPlacementStatus PLACED
        set feed_net [[$gate findITerm CLK] getNet]
        [$gate findITerm CLK] disconnect
        [$delay findITerm A] connect $feed_net
        set late [odb::dbNet_create $block [string map {delay late} $name]]
        $late setSigType CLOCK
        [$delay findITerm Y] connect $late
        [$gate findITerm CLK] connect $late
        set staged_lead [search_feed [linsert $cells end-2 $delay] $pins $pin $scene $aim]
        if {abs($staged_lead - $aim) < abs($lead - $aim)} {
            set lead $staged_lead
            set cells [linsert $cells end-2 $delay]
            set staged [expr {$staged eq "" ? " with a delay stage" : " with two delay stages"}]
        } else {
            [$gate findITerm CLK] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $late
            [$gate findITerm CLK] connect $feed_net
            set lead [search_feed $cells $pins $pin $scene $aim]
            break
        }
    }
    puts [format "sram_reaim: %s from %.1f to %.1f ps ahead of its unit's registers (aim %.1f)%s, tap %s, pin buffer %s" \
        [$inst getName] $before $lead $aim $staged [[[lindex $cells 0] getMaster] getName] [[$buffer getMaster] getName]]
}
