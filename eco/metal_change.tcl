# Metal-only change on the 1.2 GHz database

# Read the libraries of both corners
define_corners slow fast
foreach lib $::env(METAL_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(METAL_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(METAL_START)

# Read both modes at the period of the 1.2 GHz revision
set ::core_period $::env(METAL_PERIOD)
set ::env(FLOW_SDC) [file join $::env(PROJECT_DIR) constraints func.sdc]
set ::env(SLOW_LIB_FILES) $::env(METAL_SLOW_LIBS)
set ::env(FAST_LIB_FILES) $::env(METAL_FAST_LIBS)
source [file join $::env(PROJECT_DIR) flow shift_mode.tcl]
source [file join $::env(PROJECT_DIR) flow wire_rc.tcl]

# Extract the routed wires
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
extract_parasitics -ext_model_file $rules -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "metal_change: start setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Note every cell and its connections
set start_cells [dict create]
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}
global_route -start_incremental

# Find a register of the APB unit by its name
# The database keeps the brackets of a name escaped.
proc register {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "metal_change: no register $name"
    }
    return $inst
}

# Net on a pin
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal_change: [$inst getName]/$pin is open"
    }
    return $net
}

# Find the signals of the change
# The flops hold their RTL values and put out the complement, so each word bit is read inverted. The data input of
# ready_q is the response of this access without the unit reset, and that of pslverr_q is today's error term.
set pslverr [register {u_apb_regs.pslverr_q$_SDFF_PP0_}]
set ready [register {u_apb_regs.ready_q$_SDFF_PP0_}]
set respond [pin_net $ready D]
set error_now [pin_net $pslverr D]
set write_n [pin_net [register {u_apb_regs.write_q$_DFF_P_}] QN]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    set word_n($bit) [pin_net [register "u_apb_regs.word_q\[$bit\]\$_DFF_P_"] QN]
}
lassign [$pslverr getLocation] target_x target_y

# Worst setup and hold slack of the paths through a net, in ps
proc net_slacks {net} {
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -through [get_nets [$net getName]]] 0]
        lappend slacks [format %.1f [get_property $path slack]]
    }
    return $slacks
}
puts "metal_change: before, the error register's data input has setup and hold slack [join [net_slacks $error_now] { and }] ps"

# Gather the spare groups by distance from the error register
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_tielo$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        lappend groups [list $group [expr {abs($x - $target_x) + abs($y - $target_y)}]]
    }
}
set groups [lsort -integer -index 1 $groups]
set used_spares {}

# Take the nearest free spare of a kind
proc take_spare {kind} {
    global groups used_spares block
    foreach entry $groups {
        foreach suffix [list ${kind}0 ${kind}1 $kind] {
            set inst [$block findInst [lindex $entry 0]_$suffix]
            if {$inst ne "NULL" && $inst ni $used_spares} {
                lappend used_spares $inst
                return $inst
            }
        }
    }
    error "metal_change: no free spare $kind left"
}

# Wire a spare gate: kind, inputs as pin and net, output net name
# Each input leaves its group's tie net, which stays dont_touch. The output net is new.
proc spare_gate {kind inputs output} {
    global block
    set inst [take_spare $kind]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
    }
    set net [odb::dbNet_create $block $output]
    [$inst findITerm Y] connect $net
    puts [format "metal_change: %s %s drives %s" [[$inst getMaster] getName] [$inst getName] $output]
    return $net
}

# Decode a write to a read-only register
# The term is the access response, the write, word bits 9 to 3 low and bits 2 to 0 at 000, 101 or 111. The low
# bits match where bit 0 equals bit 2 and bit 1 is not set alone above a clear bit 0.
set word_3_4 [spare_gate nand [list A $word_n(3) B $word_n(4)] u_apb_regs.metal_word_3_4]
set word_5_6 [spare_gate nand [list A $word_n(5) B $word_n(6)] u_apb_regs.metal_word_5_6]
set word_7_8 [spare_gate nand [list A $word_n(7) B $word_n(8)] u_apb_regs.metal_word_7_8]
set word_9_respond [spare_gate nand [list A $word_n(9) B $respond] u_apb_regs.metal_word_9_respond]
set upper_3_6 [spare_gate nor [list A $word_3_4 B $word_5_6] u_apb_regs.metal_upper_3_6]
set upper_7_9 [spare_gate nor [list A $word_7_8 B $word_9_respond] u_apb_regs.metal_upper_7_9]
set word_0_2_differ [spare_gate xor [list A $word_n(0) B $word_n(2)] u_apb_regs.metal_word_0_2_differ]
set write_0_2_match [spare_gate nor [list A $write_n B $word_0_2_differ] u_apb_regs.metal_write_0_2_match]
set word_1 [spare_gate inv [list A $word_n(1)] u_apb_regs.metal_word_1]
set word_0_1_match [spare_gate nand [list A $word_n(0) B $word_1] u_apb_regs.metal_word_0_1_match]
set upper_miss [spare_gate nand [list A $upper_3_6 B $upper_7_9] u_apb_regs.metal_upper_miss]
set lower_miss [spare_gate nand [list A $write_0_2_match B $word_0_1_match] u_apb_regs.metal_lower_miss]

# Join the term to today's error term in front of the error register
set error_now_n [spare_gate inv [list A $error_now] u_apb_regs.metal_error_now_n]
set error_next [spare_gate oai [list A1 $upper_miss A2 $lower_miss B1 $error_now_n B2 $error_now_n] u_apb_regs.metal_error_next]
set data [$pslverr findITerm D]
$data disconnect
$data connect $error_next

# Move revision bit 0 from its low tie to the high tie beside it
set low [$block findInst u_apb_regs.u_metal_revision.u_lo0]
set high [$block findInst u_apb_regs.u_metal_revision.u_hi0]
set revision [pin_net $low L]
foreach tie [list $low $high] {
    $tie setDoNotTouch 0
}
[$low findITerm L] disconnect
[$high findITerm H] connect $revision
foreach tie [list $low $high] {
    $tie setDoNotTouch 1
}
puts "metal_change: METAL_REVISION bit 0 moved to [$high getName]"

# Compare every cell with its start
# A changed connection marks the cell. Masters and places must not change.
set touched [open $::env(METAL_TOUCHED) w]
puts $touched "# Instances that the metal round touched, written by eco/metal_change.tcl (make metal)"
puts $touched "# instance\tchange\tfrom\tto"
set nets [dict create]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "metal_change: $name was added"
    }
    lassign [dict get $start_cells $name] master x y pins
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
        error "metal_change: $name was resized or moved"
    }
    set moved {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        set before [dict get $pins $pin]
        if {$now ne $before} {
            lappend moved "$pin:[expr {$before eq "" ? "open" : $before}]>[expr {$now eq "" ? "open" : $now}]"
            foreach changed [list $before $now] {
                if {$changed ne ""} {
                    dict set nets $changed [$block findNet $changed]
                }
            }
        }
    }
    if {[llength $moved]} {
        set kind [expr {[string match spare_* $name] ? "spare" : ([string match *u_metal_revision* $name] ? "revision" : "pin")}]
        puts $touched "$name\t$kind\t$master\t[join $moved { }]"
        incr count
    }
}
close $touched
if {[dict size $start_cells] != [llength [$block getInsts]]} {
    error "metal_change: cells were removed"
}
puts [format "metal_change: touched %d of %d instances, %d nets to route" $count [llength [$block getInsts]] [dict size $nets]]

# Take the wires off the changed nets and route them again
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(METAL_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_placement

# Time the routed result
extract_parasitics -ext_model_file $rules -for_timing
puts [format "metal_change: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts "metal_change: after, the error register's data input has setup and hold slack [join [net_slacks $error_next] { and }] ps"
report_checks -path_delay min_max -through [get_nets [$error_next getName]] -format full_clock_expanded
write_db $::env(METAL_OUT)
write_sdc -no_timestamp $::env(METAL_SDC)
