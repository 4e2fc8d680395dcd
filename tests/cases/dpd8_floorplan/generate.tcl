# Floorplan check cases of the derivative

set nm 1000

proc dbu {value} {
    global nm
    return [expr {round($value * $nm)}]
}

# Rows of sites between two corners
proc rows {lx ly ux uy} {
    set lines {}
    set sites [expr {int(round(($ux - $lx) / 0.054))}]
    set count [expr {int(round(($uy - $ly) / 0.27))}]
    for {set row 0} {$row < $count} {incr row} {
        lappend lines [format "ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP 54 0 ;" \
            $row [dbu $lx] [dbu [expr {$ly + 0.27 * $row}]] [expr {$row % 2 ? "N" : "FS"}] $sites]
    }
    return $lines
}

# Pin on an edge: name, direction, side, position along the edge, layer
proc pin {name direction side position layer die_ux die_uy} {
    set use [expr {$name in {VDD VSS} ? ($name eq "VDD" ? "POWER" : "GROUND") : "SIGNAL"}]
    set special [expr {$use eq "SIGNAL" ? "" : " + SPECIAL"}]
    if {$layer eq "M7"} {
        return [format "- %s + NET %s%s + DIRECTION %s + USE %s + PORT + LAYER M7 ( -272 -42000 ) ( 272 42000 ) + FIXED ( %d 44010 ) N ;" \
            $name $name $special $direction $use [dbu $position]]
    }
    if {$layer eq "M6"} {
        return [format "- %s + NET %s%s + DIRECTION %s + USE %s + PORT + LAYER M6 ( -42000 -288 ) ( 42000 288 ) + FIXED ( 40000 %d ) N ;" \
            $name $name $special $direction $use [dbu $position]]
    }
    switch $side {
        south {return "- $name + NET $name + DIRECTION $direction + USE SIGNAL + PORT + LAYER $layer ( -12 -42 ) ( 12 42 ) + FIXED ( [dbu $position] 42 ) N ;"}
        west {return "- $name + NET $name + DIRECTION $direction + USE SIGNAL + PORT + LAYER $layer ( -42 -12 ) ( 42 12 ) + FIXED ( 42 [dbu $position] ) N ;"}
        east {return "- $name + NET $name + DIRECTION $direction + USE SIGNAL + PORT + LAYER $layer ( -42 -12 ) ( 42 12 ) + FIXED ( [expr {[dbu $die_ux] - 42}] [dbu $position] ) N ;"}
    }
}

proc write_def {path design die_ux die_uy rows components pins nets specials} {
    set file [open $path w]
    puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\nUNITS DISTANCE MICRONS 1000 ;"
    puts $file "DIEAREA ( 0 0 ) ( [dbu $die_ux] [dbu $die_uy] ) ;"
    puts $file [join $rows \n]
    foreach {section lines} [list COMPONENTS $components PINS $pins SPECIALNETS $specials NETS $nets] {
        puts $file "$section [llength $lines] ;"
        foreach line $lines {
            puts $file "    $line"
        }
        puts $file "END $section"
    }
    puts $file "END DESIGN"
    close $file
}

# ==============================================================================
# Lane tile

# Tile of 81.58 by 88.02 um: logic rows west, the SRAM pair east across an 8 um channel
set tile_ux 81.58
set tile_uy 88.02

proc write_tile {case} {
    global tile_ux tile_uy
    set components {}
    set nets {}

    # SRAM pair, a R180 with its pins east and b MX with its pins west
    set b_orient [expr {$case eq "tile_bad_pair" ? "S" : "FS"}]
    lappend components "- u_lane.g_delay\\\[0\\\].u_basis_a.u_macro fakeram_256x128 + FIXED ( [dbu 39.6] [dbu 0.54] ) S + HALO 1000 1000 1000 1000 ;"
    lappend components "- u_lane.g_delay\\\[0\\\].u_basis_b.u_macro fakeram_256x128 + FIXED ( [dbu 64.32] [dbu 0.54] ) $b_orient + HALO 1000 1000 1000 1000 ;"

    # Three scan flops, a clock gate and a scan enable buffer
    foreach index {0 1 2} {
        lappend components [format "- u_lane.stage%d SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;" $index [dbu [expr {5.4 + 2.7 * $index}]] [dbu 10.8]]
    }
    lappend components "- u_lane.gate ICGx1_ASAP7_75t_L + PLACED ( [dbu 5.4] [dbu 13.5] ) N ;"
    lappend components "- scan_en_buffer BUFx2_ASAP7_75t_L + PLACED ( [dbu 5.4] [dbu 16.2] ) N ;"

    # Pins on the spine edge, basis_in west and basis_out east
    set pins {}
    set names {basis_in[0] INPUT basis_in[1] INPUT clk INPUT rst INPUT scan_en INPUT scan_in INPUT scan_out OUTPUT
               sum_valid OUTPUT basis_out[0] OUTPUT basis_out[1] OUTPUT}
    set x 1.020
    foreach {name direction} $names {
        set position $x
        if {$case eq "tile_bad_pin_side" && $name eq "basis_out\[1\]"} {
            set position 45.0
        }
        lappend pins [pin $name $direction south $position M5 $tile_ux $tile_uy]
        set x [expr {$x + 0.96}]
    }
    lappend pins [pin VDD INOUT south 20.0 M7 $tile_ux $tile_uy]
    lappend pins [pin VSS INOUT south [expr {$case eq "tile_bad_supply" ? 30.0 : 25.0}] \
        [expr {$case eq "tile_bad_supply" ? "M6" : "M7"}] $tile_ux $tile_uy]

    # Chain scan_in, stage 0 to 2, scan_out
    # In tile_bad_chain the second stage takes its scan input from scan_in as well.
    set wire [expr {$case eq "tile_bad_wires" ? "M8" : "M3"}]
    lappend nets "- scan_in ( PIN scan_in ) ( u_lane.stage0 SI )[expr {$case eq "tile_bad_chain" ? " ( u_lane.stage1 SI )" : ""}] ;"
    if {$case ne "tile_bad_chain"} {
        lappend nets "- link0 ( u_lane.stage0 QN ) ( u_lane.stage1 SI ) + ROUTED $wire ( [dbu 5.6] [dbu 10.9] ) ( * [dbu 12.0] ) ;"
    }
    lappend nets "- link1 ( u_lane.stage1 QN ) ( u_lane.stage2 SI ) ;"
    lappend nets "- scan_out ( PIN scan_out ) ( u_lane.stage2 QN ) ;"
    lappend nets "- scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;"
    lappend nets "- scan_en_buffered ( scan_en_buffer Y ) ( u_lane.stage0 SE ) ( u_lane.stage1 SE ) ( u_lane.stage2 SE ) ( u_lane.gate SE ) ;"
    lappend nets "- clk ( PIN clk ) ( u_lane.stage0 CLK ) ( u_lane.stage1 CLK ) ( u_lane.stage2 CLK ) ( u_lane.gate CLK ) ( u_lane.g_delay\\\[0\\\].u_basis_a.u_macro clk ) ( u_lane.g_delay\\\[0\\\].u_basis_b.u_macro clk ) ;"
    set specials [list "- VDD ( PIN VDD ) + USE POWER ;" "- VSS ( PIN VSS ) + USE GROUND ;"]
    write_def $case.def dpd_lane_tile $tile_ux $tile_uy [rows 0.54 0.81 38.61 86.13] $components $pins $nets $specials
}

# Abstract of the case tile, pins on M5 at the spine edge and supply pins on M7
proc write_tile_lef {} {
    global tile_ux tile_uy
    set file [open tile.lef w]
    puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $file "MACRO dpd_lane_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dpd_lane_tile 0 0 ;\n  SIZE $tile_ux BY $tile_uy ;"
    set x 1.020
    foreach {name direction} {basis_in[0] INPUT basis_in[1] INPUT clk INPUT rst INPUT scan_en INPUT scan_in INPUT
                              scan_out OUTPUT sum_valid OUTPUT basis_out[0] OUTPUT basis_out[1] OUTPUT} {
        puts $file "  PIN $name\n    DIRECTION $direction ;\n    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
        puts $file [format "    PORT\n      LAYER M5 ;\n        RECT %.3f 0.000 %.3f 0.084 ;\n    END\n  END %s" \
            [expr {$x - 0.012}] [expr {$x + 0.012}] $name]
        set x [expr {$x + 0.96}]
    }
    foreach {name use x} {VDD POWER 20.0 VSS GROUND 25.0} {
        puts $file "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;"
        puts $file [format "    PORT\n      LAYER M7 ;\n        RECT %.3f 2.010 %.3f 86.010 ;\n    END\n  END %s" \
            [expr {$x - 0.272}] [expr {$x + 0.272}] $name]
    }
    puts $file "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        puts $file "    LAYER $layer ;\n      RECT 0.000 0.200 $tile_ux $tile_uy ;"
    }
    puts $file "  END\nEND dpd_lane_tile\n\nEND LIBRARY"
    close $file
}

# ==============================================================================
# Top level

# Die of 414.342 by 211.68 um, the same as the plan's
set top_ux 414.342
set top_uy 211.68

proc write_top {case} {
    global top_ux top_uy
    set components {}
    set nets {}

    # Tiles, lanes 0 to 3 north at R0 west to east, lanes 4 to 7 south at R180 east to west
    set columns {24.192 106.3 220.9 302.8}
    if {$case eq "top_bad_order"} {
        set columns {106.3 24.192 220.9 302.8}
    }
    foreach lane {0 1 2 3 4 5 6 7} {
        if {$lane < 4} {
            set x [lindex $columns $lane]
            set y 121.5
            set orient N
        } else {
            set x [lindex $columns [expr {7 - $lane}]]
            set y 2.16
            set orient [expr {$case eq "top_bad_orientation" && $lane == 5 ? "N" : "S"}]
        }
        lappend components [format "- u_dpd.g_tiles.g_lane\\\[%d\\\].u_lane dpd_lane_tile + FIXED ( %d %d ) %s + HALO 1000 1000 1000 1000 ;" \
            $lane [dbu $x] [dbu $y] $orient]
    }

    # SRAMs: capture pair west, vector store in the centre column, weight store east
    set weight_x [expr {$case eq "top_bad_srams" ? 2.16 : 395.462}]
    set weight_y [expr {$case eq "top_bad_srams" ? 46.128 : 123.624}]
    foreach {name x y orient} [list \
            u_capture.u_store_a 2.16 123.624 S u_capture.u_store_b 2.16 165.624 S \
            u_vector_store.u_r_a 188.448 123.624 S u_vector_store.u_r_b 188.448 165.624 S \
            u_vector_store.u_q_a 188.448 46.128 FN u_vector_store.u_q_b 188.448 4.128 FN \
            u_weight_store.u_store $weight_x $weight_y FS] {
        lappend components [format "- u_dpd.%s.u_macro fakeram_256x64 + FIXED ( %d %d ) %s + HALO 1000 1000 1000 1000 ;" \
            $name [dbu $x] [dbu $y] $orient]
    }

    # Two scan flops a chain in the spine, and the scan enable buffer
    for {set chain 0} {$chain < 8} {incr chain} {
        foreach stage {0 1} {
            lappend components [format "- u_dpd.chain%d_stage%d SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;" \
                $chain $stage [dbu [expr {40.5 + 40.5 * $chain + 2.7 * $stage}]] [dbu 105.3]]
        }
    }
    lappend components "- scan_en_buffer BUFx2_ASAP7_75t_L + PLACED ( [dbu 390.0] [dbu 10.8] ) N ;"
    lappend components "- scan_en_inverter INVx2_ASAP7_75t_L + PLACED ( [dbu 392.7] [dbu 10.8] ) N ;"

    # Pins: capture west, residual and weight east, the rest south under the east column
    set pins {}
    lappend pins [pin cap_valid INPUT west 150.0 M4 $top_ux $top_uy]
    lappend pins [pin cap_ready OUTPUT west 151.0 M4 $top_ux $top_uy]
    lappend pins [pin res_valid OUTPUT east 100.0 M4 $top_ux $top_uy]
    lappend pins [pin wgt_ready INPUT east 101.0 M4 $top_ux $top_uy]
    set x 386.004
    foreach name {clk rst_n apb_pclk apb_presetn apb_psel scan_en test_mode} {
        if {$case eq "top_bad_pins" && $name eq "apb_psel"} {
            lappend pins [pin $name INPUT west 60.0 M4 $top_ux $top_uy]
        } else {
            lappend pins [pin $name INPUT south $x M5 $top_ux $top_uy]
        }
        set x [expr {$x + 0.192}]
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend pins [pin "scan_in\[$chain\]" INPUT south $x M5 $top_ux $top_uy]
        lappend pins [pin "scan_out\[$chain\]" OUTPUT south [expr {$x + 0.192}] M5 $top_ux $top_uy]
        set x [expr {$x + 0.384}]
    }

    # Chain K through its two flops and then tile K
    # In top_bad_chain, chains 3 and 4 run through each other's tiles.
    set enables {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set tile $chain
        if {$case eq "top_bad_chain" && $chain in {3 4}} {
            set tile [expr {7 - $chain}]
        }
        set tile_name "u_dpd.g_tiles.g_lane\\\[$tile\\\].u_lane"
        set own_tile "u_dpd.g_tiles.g_lane\\\[$chain\\\].u_lane"
        lappend nets "- scan_in\[$chain\] ( PIN scan_in\[$chain\] ) ( u_dpd.chain${chain}_stage0 SI ) ;"
        lappend nets "- link$chain ( u_dpd.chain${chain}_stage0 QN ) ( u_dpd.chain${chain}_stage1 SI ) ;"
        lappend nets "- enter$chain ( u_dpd.chain${chain}_stage1 QN ) ( $tile_name scan_in ) ;"
        lappend nets "- scan_out\[$chain\] ( PIN scan_out\[$chain\] ) ( $tile_name scan_out ) ;"
        lappend enables "( u_dpd.chain${chain}_stage0 SE )" "( u_dpd.chain${chain}_stage1 SE )"
        if {!($case eq "top_bad_test_enable" && $chain == 6)} {
            lappend enables "( $own_tile scan_en )"
        }
    }
    lappend nets "- scan_en ( PIN scan_en ) ( scan_en_buffer A ) ( scan_en_inverter A ) ;"
    lappend nets "- scan_en_buffered ( scan_en_buffer Y ) [join $enables] ;"
    if {$case eq "top_bad_test_enable"} {
        lappend nets "- scan_en_inverted ( scan_en_inverter Y ) ( u_dpd.g_tiles.g_lane\\\[6\\\].u_lane scan_en ) ;"
    }
    write_def $case.def almach_dpd8 $top_ux $top_uy [rows 2.16 2.43 412.182 209.25] $components $pins $nets {}
}

cd [file dirname [info script]]
write_tile_lef
foreach case {tile_good tile_bad_pin_side tile_bad_pair tile_bad_chain tile_bad_supply tile_bad_wires} {
    write_tile $case
}
foreach case {top_good top_bad_orientation top_bad_order top_bad_chain top_bad_pins top_bad_srams top_bad_test_enable} {
    write_top $case
}
