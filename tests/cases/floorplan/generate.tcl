# Floorplan check cases

# Write one small placed DEF for each case
# Every case holds the 23 SRAMs, a few pins, 8 scan chains of 2 flops, a row of spare groups and the metal revision
# ties. Each bad case breaks one rule.
proc write_case {case} {
    set nm 1000
    set core_lx 2.16
    set core_ly 2.16
    set core_ux 360.72
    set core_uy 181.44
    set die_ux 362.88
    set die_uy 183.60
    set lines {}
    set components {}
    set blockages {}
    set pins {}
    set nets {}

    # Basis row, flush west on the north edge
    # A is R180 (S) and B is MX (FS), facing each other across an 8 um channel, pairs 43.04 um apart.
    set order {0 1 2 3 4 5 6 7}
    if {$case eq "bad_order"} {
        set order {0 1 5 3 4 2 6 7}
    }
    foreach lane {0 1 2 3 4 5 6 7} {
        set x [expr {$core_lx + [lsearch $order $lane] * 43.04}]
        set y [expr {$core_uy - 84.0}]
        set a_orient [expr {$case eq "bad_orientation" && $lane == 3 ? "N" : "S"}]
        lappend components [format {- g_lane\[%d\].u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( %d %d ) %s + HALO 1000 1000 1000 1000 ;} \
            $lane [expr {round($x * $nm)}] [expr {round($y * $nm)}] $a_orient]
        lappend components [format {- g_lane\[%d\].u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( %d %d ) FS + HALO 1000 1000 1000 1000 ;} \
            $lane [expr {round(($x + 24.72) * $nm)}] [expr {round($y * $nm)}]]
        if {!($case eq "bad_blockage" && $lane == 4)} {
            lappend blockages [list [expr {$x + 16.72}] $y [expr {$x + 24.72}] $core_uy]
        }
        if {$lane < 7} {
            lappend blockages [list [expr {$x + 41.44}] $y [expr {$x + 43.04}] $core_uy]
        }
    }

    # South row: capture pair, vector store either side of the centre, weight store
    set south {
        u_capture.u_store_a 2.16 FN u_capture.u_store_b 26.88 N
        u_vector_store.u_r_a 120.00 FN u_vector_store.u_r_b 144.72 N
        u_vector_store.u_q_a 201.44 FN u_vector_store.u_q_b 226.16 N
        u_weight_store.u_store 344.00 N
    }
    foreach {name x orient} $south {
        lappend components [format {- %s.u_macro fakeram_256x64 + FIXED ( %d %d ) %s + HALO 1000 1000 1000 1000 ;} \
            $name [expr {round($x * $nm)}] [expr {round($core_ly * $nm)}] $orient]
    }
    foreach x {18.88 136.72 218.16} {
        lappend blockages [list $x $core_ly [expr {$x + 8.0}] [expr {$core_ly + 42.0}]]
    }

    # Spare groups in one row south of the flops, on a 25 um grid
    # Every flop has a group within 25 um, but only while all seven are there.
    set spare_cells {
        inv0 INVx2 0.216 {A} low
        inv1 INVx2 0.216 {A} low
        buf BUFx4 0.378 {A} low
        nand0 NAND2x1 0.324 {A B} high
        nand1 NAND2x1 0.324 {A B} high
        nor0 NOR2x1 0.324 {A B} low
        nor1 NOR2x1 0.324 {A B} low
        aoi AOI22x1 0.540 {A1 A2 B1 B2} high
        oai OAI22x1 0.540 {A1 A2 B1 B2} low
        xor XOR2x1 0.648 {A B} low
        dff DFFHQNx1 1.080 {CLK D} low
        tiehi TIEHIx1 0.162 {} {}
        tielo TIELOx1 0.162 {} {}
    }
    set group_width 0.0
    foreach {suffix cell width inputs tie} $spare_cells {
        set group_width [expr {$group_width + $width}]
    }
    foreach column {4 5 6 7 8 9 10} {
        set group [format spare_%02d_02 $column]
        if {$case eq "bad_spare_missing" && $column == 5} continue
        set x [expr {$core_lx + round((25.0 * $column - $group_width / 2 - $core_lx) / 0.054) * 0.054}]
        set tied [dict create low "( ${group}_tielo L )" high "( ${group}_tiehi H )"]
        foreach {suffix cell width inputs tie} $spare_cells {
            lappend components [format {- %s_%s %s_ASAP7_75t_L + FIXED ( %d 52380 ) N ;} \
                $group $suffix $cell [expr {round($x * $nm)}]]
            foreach pin $inputs {
                if {$case eq "bad_spare_chain" && $column == 7 && "$suffix $pin" eq "dff D"} continue
                dict append tied $tie " ( ${group}_$suffix $pin )"
            }
            set x [expr {$x + $width}]
        }
        dict for {tie connections} $tied {
            lappend nets "- ${group}_$tie $connections ;"
        }
    }

    # Metal revision ties, each pair east of its load
    foreach bit {0 1 2 3} {
        set x [expr {280.0 + 8.0 * $bit}]
        lappend components [format {- u_apb_regs.id_read_inv%d INVx1_ASAP7_75t_L + PLACED ( %d 75600 ) N ;} \
            $bit [expr {round($x * $nm)}]]
        lappend components [format {- u_apb_regs.u_metal_revision.u_lo%d TIELOx1_ASAP7_75t_L + FIXED ( %d 75600 ) N ;} \
            $bit [expr {round(($x + 0.162) * $nm)}]]
        if {!($case eq "bad_revision" && $bit == 2)} {
            lappend components [format {- u_apb_regs.u_metal_revision.u_hi%d TIEHIx1_ASAP7_75t_L + FIXED ( %d 75600 ) N ;} \
                $bit [expr {round(($x + 0.324) * $nm)}]]
        }
        lappend nets "- u_apb_regs.metal_revision\[$bit\] ( u_apb_regs.u_metal_revision.u_lo$bit L ) ( u_apb_regs.id_read_inv$bit A ) ;"
    }

    # Scan chains of two flops each
    # In bad_spare_chain the D input of a spare flop hangs on the link of chain 3.
    for {set chain 0} {$chain < 8} {incr chain} {
        set second [expr {$case eq "bad_chains" && $chain == 7 ? 6 : $chain}]
        foreach stage {0 1} {
            lappend components [format {- chain%d_stage%d SDFHx1_ASAP7_75t_L + PLACED ( %d 70200 ) N ;} \
                $chain $stage [expr {100000 + 20000 * $chain + 5400 * $stage}]]
        }
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        if {$case eq "bad_chains" && $chain == 6} {
            lappend nets "- scan_in\[$chain\] ( PIN scan_in\[$chain\] ) ( chain6_stage0 SI ) ;"
            lappend nets "- link$chain ( chain6_stage0 QN ) ( chain6_stage1 SI ) ;"
            lappend nets "- join$chain ( chain6_stage1 QN ) ( chain7_stage1 SI ) ;"
            lappend nets "- scan_out\[$chain\] ( PIN scan_out\[$chain\] ) ( chain7_stage1 QN ) ;"
        } elseif {$case eq "bad_chains" && $chain == 7} {
            lappend nets "- scan_in\[$chain\] ( PIN scan_in\[$chain\] ) ( chain7_stage0 SI ) ;"
            lappend nets "- scan_out\[$chain\] ( PIN scan_out\[$chain\] ) ( chain7_stage0 QN ) ;"
        } else {
            lappend nets "- scan_in\[$chain\] ( PIN scan_in\[$chain\] ) ( chain${chain}_stage0 SI ) ;"
            set tap [expr {$case eq "bad_spare_chain" && $chain == 3 ? " ( spare_07_02_dff D )" : ""}]
            lappend nets "- link$chain ( chain${chain}_stage0 QN ) ( chain${chain}_stage1 SI )$tap ;"
            lappend nets "- scan_out\[$chain\] ( PIN scan_out\[$chain\] ) ( chain${chain}_stage1 QN ) ;"
        }
    }

    # Clock gates, with their test enables on scan_en beside those of the flops
    set enabled {}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend enabled "( chain${chain}_stage0 SE )" "( chain${chain}_stage1 SE )"
    }
    foreach gate {0 1} {
        lappend components [format {- clock_gate%d ICGx1_ASAP7_75t_L + PLACED ( %d 75600 ) N ;} $gate [expr {100000 + 10800 * $gate}]]
        if {$case eq "bad_test_enable" && $gate == 1} {
            lappend nets "- gate_enable_low ( clock_gate1 SE ) ;"
        } else {
            lappend enabled "( clock_gate$gate SE )"
        }
    }
    lappend nets "- scan_en ( PIN scan_en ) [join $enabled] ;"

    # Pins: capture west, residual and weights east, the rest south of the centre
    set west_x 0
    set east_x [expr {round($die_ux * $nm)}]
    set cap_side [expr {$case eq "bad_pins" ? "east" : "west"}]
    set side_pins [list cap_valid INPUT $cap_side 70000 res_valid OUTPUT east 60000 wgt_valid OUTPUT east 80000]
    foreach {name direction side y} $side_pins {
        set x [expr {$side eq "west" ? $west_x : $east_x}]
        set rect [expr {$side eq "west" ? "( 0 -12 ) ( 48 12 )" : "( -48 -12 ) ( 0 12 )"}]
        lappend pins "- $name + NET $name + DIRECTION $direction + USE SIGNAL + LAYER M4 $rect + FIXED ( $x $y ) N ;"
    }
    set south_pins {clk INPUT apb_psel INPUT scan_en INPUT}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend south_pins "scan_in\[$chain\]" INPUT "scan_out\[$chain\]" OUTPUT
    }
    set x 175000
    foreach {name direction} $south_pins {
        lappend pins "- $name + NET $name + DIRECTION $direction + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( $x 0 ) N ;"
        incr x 576
    }

    # Assemble the DEF
    lappend lines "# Written by generate.tcl in this folder (tclsh generate.tcl), case $case"
    lappend lines "VERSION 5.8 ;" {DIVIDERCHAR "/" ;} {BUSBITCHARS "[]" ;} "DESIGN almach_dpd ;" "UNITS DISTANCE MICRONS 1000 ;"
    lappend lines [format "DIEAREA ( 0 0 ) ( %d %d ) ;" [expr {round($die_ux * $nm)}] [expr {round($die_uy * $nm)}]]
    set sites [expr {round(($core_ux - $core_lx) / 0.054)}]
    lappend lines "ROW ROW_bottom asap7sc7p5t 2160 2160 N DO $sites BY 1 STEP 54 0 ;"
    lappend lines "ROW ROW_top asap7sc7p5t 2160 181170 FS DO $sites BY 1 STEP 54 0 ;"
    lappend lines "COMPONENTS [llength $components] ;" {*}$components "END COMPONENTS"
    lappend lines "PINS [llength $pins] ;" {*}$pins "END PINS"
    lappend lines "BLOCKAGES [llength $blockages] ;"
    foreach box $blockages {
        lassign $box x1 y1 x2 y2
        lappend lines [format "- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" \
            [expr {round($x1 * $nm)}] [expr {round($y1 * $nm)}] [expr {round($x2 * $nm)}] [expr {round($y2 * $nm)}]]
    }
    lappend lines "END BLOCKAGES"
    set named {clk apb_psel cap_valid res_valid wgt_valid}
    lappend lines "NETS [expr {[llength $nets] + [llength $named]}] ;" {*}$nets
    foreach name $named {
        lappend lines "- $name ( PIN $name ) ;"
    }
    lappend lines "END NETS" "END DESIGN"

    set file [open [file join [file dirname [info script]] $case.def] w]
    puts $file [join $lines \n]
    close $file
    puts "generate: wrote $case.def"
}

foreach case {good bad_orientation bad_order bad_blockage bad_pins bad_chains bad_test_enable bad_spare_chain bad_spare_missing bad_revision} {
    write_case $case
}
