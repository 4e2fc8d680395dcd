# Floorplan check cases of the derivative

set nm 1000

proc dbu {value} {
    global nm
    return [expr {round($value * $nm)}]
}

proc header {case} {
    return "# Written by generate.tcl in this folder (tclsh generate.tcl), case $case"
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
        return [format "- %s + NET %s%s + DIRECTION %s + USE %s + PORT + LAYER M7 ( -272 -42000 ) ( 272 42000 ) + FIXED ( %d 43335 ) N ;" \
            $name $name $special $direction $use [dbu $position]]
    }
    if {$layer eq "M6"} {
        return [format "- %s + NET %s%s + DIRECTION %s + USE %s + PORT + LAYER M6 ( -36000 -144 ) ( 36000 144 ) + FIXED ( 37322 %d ) N ;" \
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
    puts $file [header [file rootname $path]]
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

# Tile of 74.644 by 86.67 um: SRAM a at the west edge, SRAM b at the east edge, the logic rows between them
set tile_ux 74.644
set tile_uy 86.67
set tile_pins {basis_in[0] INPUT basis_in[1] INPUT clk INPUT rst INPUT scan_en INPUT scan_in INPUT scan_out OUTPUT
               sum_valid OUTPUT basis_out[0] OUTPUT basis_out[1] OUTPUT}
set tile_pin_x 20.016
set tile_pin_step 0.96

proc write_tile {case} {
    global tile_ux tile_uy tile_pins tile_pin_x tile_pin_step
    set components {}
    set nets {}

    # SRAMs, a R180 with its pins east and b MX with its pins west
    # In tile_bad_sram_side they swap places, and in tile_bad_sram_orient a stands at R0 with its pins west.
    set a_x 0.54
    set b_x 57.368
    if {$case eq "tile_bad_sram_side"} {
        lassign [list $b_x $a_x] a_x b_x
    }
    set a_orient [expr {$case eq "tile_bad_sram_orient" ? "N" : "S"}]
    lappend components "- u_lane.g_delay\\\[0\\\].u_basis_a.u_macro fakeram_256x128 + FIXED ( [dbu $a_x] [dbu 1.848] ) $a_orient + HALO 1000 1000 1000 1000 ;"
    lappend components "- u_lane.g_delay\\\[0\\\].u_basis_b.u_macro fakeram_256x128 + FIXED ( [dbu $b_x] [dbu 1.848] ) FS + HALO 1000 1000 1000 1000 ;"

    # Three scan flops, a clock gate and a scan enable buffer
    foreach index {0 1 2} {
        lappend components [format "- u_lane.stage%d SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;" $index [dbu [expr {21.6 + 2.7 * $index}]] [dbu 10.8]]
    }
    lappend components "- u_lane.gate ICGx1_ASAP7_75t_L + PLACED ( [dbu 21.6] [dbu 13.5] ) N ;"
    lappend components "- scan_en_buffer BUFx2_ASAP7_75t_L + PLACED ( [dbu 21.6] [dbu 16.2] ) N ;"

    # Pins on M5 on the spine edge between the SRAMs, basis_in west and basis_out east
    set pins {}
    set x $tile_pin_x
    foreach {name direction} $tile_pins {
        set position $x
        set layer M5
        if {$case eq "tile_bad_pin_side" && $name eq "basis_out\[1\]"} {
            set position 60.0
        }
        if {$case eq "tile_bad_pin_layer" && $name eq "basis_out\[0\]"} {
            set layer M4
        }
        lappend pins [pin $name $direction south $position $layer $tile_ux $tile_uy]
        set x [expr {$x + $tile_pin_step}]
    }
    lappend pins [pin VDD INOUT south 30.0 M7 $tile_ux $tile_uy]
    lappend pins [pin VSS INOUT south [expr {$case eq "tile_bad_supply" ? 40.0 : 35.4}] \
        [expr {$case eq "tile_bad_supply" ? "M6" : "M7"}] $tile_ux $tile_uy]

    # Chain scan_in, stage 0 to 2, scan_out
    # In tile_bad_chain the second stage takes its scan input from scan_in as well. Link 0 climbs to M5, and in
    # tile_bad_wires it runs on M6 instead, in tile_bad_via it takes a via up to M6.
    lappend nets "- scan_in ( PIN scan_in ) ( u_lane.stage0 SI )[expr {$case eq "tile_bad_chain" ? " ( u_lane.stage1 SI )" : ""}] ;"
    if {$case ne "tile_bad_chain"} {
        set top [expr {$case eq "tile_bad_wires" ? "M6" : "M5"}]
        set via [expr {$case eq "tile_bad_wires" ? "VIA56" : "VIA45"}]
        set route [list "+ ROUTED M3 ( [dbu 21.816] [dbu 10.9] ) ( * [dbu 12.0] )" \
            "NEW M3 ( [dbu 21.816] [dbu 12.0] ) VIA34" \
            "NEW M4 ( [dbu 21.816] [dbu 12.0] ) VIA45"]
        if {$case eq "tile_bad_wires"} {
            lappend route "NEW M5 ( [dbu 21.816] [dbu 12.0] ) VIA56" "NEW M6 ( [dbu 21.816] [dbu 12.0] ) ( [dbu 24.516] * )"
        } else {
            lappend route "NEW M5 ( [dbu 21.816] [dbu 12.0] ) ( * [dbu 14.0] )"
        }
        if {$case eq "tile_bad_via"} {
            lappend route "NEW M5 ( [dbu 21.816] [dbu 14.0] ) VIA56"
        }
        lappend nets "- link0 ( u_lane.stage0 QN ) ( u_lane.stage1 SI ) [join $route "\n      "] ;"
    }
    lappend nets "- link1 ( u_lane.stage1 QN ) ( u_lane.stage2 SI ) ;"
    lappend nets "- scan_out ( PIN scan_out ) ( u_lane.stage2 QN ) ;"
    lappend nets "- scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;"
    lappend nets "- scan_en_buffered ( scan_en_buffer Y ) ( u_lane.stage0 SE ) ( u_lane.stage1 SE ) ( u_lane.stage2 SE ) ( u_lane.gate SE ) ;"
    lappend nets "- clk ( PIN clk ) ( u_lane.stage0 CLK ) ( u_lane.stage1 CLK ) ( u_lane.stage2 CLK ) ( u_lane.gate CLK ) ( u_lane.g_delay\\\[0\\\].u_basis_a.u_macro clk ) ( u_lane.g_delay\\\[0\\\].u_basis_b.u_macro clk ) ;"

    # Straps on M5, M6 and M7
    set specials {}
    foreach {name x y} {VDD 30.0 5.4 VSS 35.4 10.8} {
        lappend specials [join [list "- $name ( PIN $name ) + USE [expr {$name eq "VDD" ? "POWER" : "GROUND"}]" \
            "+ ROUTED M7 544 + SHAPE STRIPE ( [dbu $x] [dbu 0.27] ) ( * [dbu 86.4] )" \
            "NEW M6 288 + SHAPE STRIPE ( [dbu 0.54] [dbu $y] ) ( [dbu 74.104] * )" \
            "NEW M5 120 + SHAPE STRIPE ( [dbu [expr {$x - 2.7}]] [dbu 0.27] ) ( * [dbu 86.4] ) ;"] "\n      "]
    }
    write_def $case.def dpd_lane_tile $tile_ux $tile_uy [rows 18.306 0.27 56.322 86.13] $components $pins $nets $specials
}

# Abstract of the case tile: pins on M5 at the spine edge, supply pins on M7, M1 to M5 obstructed in full and M6 and
# M7 at the straps
# In tile_bad_obs_full M6 is obstructed in full, and in tile_bad_obs_open M3 only over the logic.
proc write_tile_lef {case} {
    global tile_ux tile_uy tile_pins tile_pin_x tile_pin_step
    set file [open $case.lef w]
    puts $file [header $case]
    puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $file "MACRO dpd_lane_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dpd_lane_tile 0 0 ;\n  SIZE $tile_ux BY $tile_uy ;"
    set x $tile_pin_x
    foreach {name direction} $tile_pins {
        puts $file "  PIN $name\n    DIRECTION $direction ;\n    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
        puts $file [format "    PORT\n      LAYER M5 ;\n        RECT %.3f 0.000 %.3f 0.084 ;\n    END\n  END %s" \
            [expr {$x - 0.012}] [expr {$x + 0.012}] $name]
        set x [expr {$x + $tile_pin_step}]
    }
    foreach {name use x} {VDD POWER 30.0 VSS GROUND 35.4} {
        puts $file "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;"
        puts $file [format "    PORT\n      LAYER M7 ;\n        RECT %.3f 0.270 %.3f 86.400 ;\n    END\n  END %s" \
            [expr {$x - 0.272}] [expr {$x + 0.272}] $name]
    }
    puts $file "  OBS"
    foreach layer {M1 M2 M3 M4 M5} {
        set lx [expr {$case eq "tile_bad_obs_open" && $layer eq "M3" ? 18.26 : 0}]
        set ux [expr {$case eq "tile_bad_obs_open" && $layer eq "M3" ? 56.368 : $tile_ux}]
        puts $file "    LAYER $layer ;\n      RECT $lx 0 $ux $tile_uy ;"
    }
    if {$case eq "tile_bad_obs_full"} {
        puts $file "    LAYER M6 ;\n      RECT 0 0 $tile_ux $tile_uy ;"
    } else {
        puts $file "    LAYER M6 ;\n      RECT 0.540 5.256 74.104 5.544 ;\n      RECT 0.540 10.656 74.104 10.944 ;"
    }
    puts $file "    LAYER M7 ;\n      RECT 29.456 0.270 30.544 86.400 ;\n      RECT 34.856 0.270 35.944 86.400 ;"
    puts $file "  END\nEND dpd_lane_tile\n\nEND LIBRARY"
    close $file
}

# ==============================================================================
# Top level

# Core of 400.95 by 200.34 um with a margin of 2.16 um, as the plan's
# In top_bad_aspect the spine is 16.2 um, which makes the die 2.09:1, and in top_bad_area the die grows by 1.68 um
# each way, to 83,970 um2 at 1.97:1.
proc write_top {case} {
    global tile_ux tile_uy tile_pin_x tile_pin_step
    set margin 2.16
    set core_w 400.95
    set core_h [expr {$case eq "top_bad_aspect" ? 2 * $tile_uy + 16.2 : 200.34}]
    set die_ux [expr {$core_w + 2 * $margin + ($case eq "top_bad_area" ? 1.68 : 0)}]
    set die_uy [expr {$core_h + 2 * $margin + ($case eq "top_bad_area" ? 1.68 : 0)}]
    set core_ux [expr {$margin + $core_w}]
    set core_uy [expr {$margin + $core_h}]
    set spine_ly [expr {$margin + $tile_uy}]
    set spine_uy [expr {$core_uy - $tile_uy}]
    set centre [expr {$core_w - 4 * $tile_ux - 22 - 28}]
    set components {}
    set nets {}

    # Tiles, lanes 0 to 3 north at R0 west to east, lanes 4 to 7 south at R180 east to west
    set slots {}
    foreach slot {0 1 2 3} {
        lappend slots [expr {$margin + 22 + $slot * $tile_ux + ($slot >= 2 ? $centre : 0)}]
    }
    set columns $slots
    if {$case eq "top_bad_order"} {
        set columns [concat [lindex $slots 1] [lindex $slots 0] [lrange $slots 2 3]]
    }
    foreach lane {0 1 2 3 4 5 6 7} {
        if {$lane < 4} {
            set x [lindex $columns $lane]
            set y $spine_uy
            set orient N
        } else {
            set x [lindex $columns [expr {7 - $lane}]]
            set y $margin
            set orient [expr {$case eq "top_bad_orientation" && $lane == 5 ? "N" : "S"}]
        }
        lappend components [format "- u_dpd.g_tiles.g_lane\\\[%d\\\].u_lane dpd_lane_tile + FIXED ( %d %d ) %s + HALO 1000 1000 1000 1000 ;" \
            $lane [dbu $x] [dbu $y] $orient]
    }

    # SRAMs: capture pair west, vector store in the centre column, weight store east
    set centre_x [expr {[lindex $slots 1] + $tile_ux + 1.0}]
    set north [expr {$spine_uy + 1.0}]
    set south [expr {$spine_ly - 1.0 - 42.0}]
    set weight_x [expr {$case eq "top_bad_srams" ? $margin : $core_ux - 16.72}]
    set weight_y [expr {$case eq "top_bad_srams" ? $south : $north}]
    foreach {name x y orient} [list \
            u_capture.u_store_a $margin $north S u_capture.u_store_b $margin [expr {$north + 42.5}] S \
            u_vector_store.u_r_a $centre_x $north S u_vector_store.u_r_b $centre_x [expr {$north + 42.5}] S \
            u_vector_store.u_q_a $centre_x $south FN u_vector_store.u_q_b $centre_x [expr {$south - 42.5}] FN \
            u_weight_store.u_store $weight_x $weight_y FS] {
        lappend components [format "- u_dpd.%s.u_macro fakeram_256x64 + FIXED ( %d %d ) %s + HALO 1000 1000 1000 1000 ;" \
            $name [dbu $x] [dbu $y] $orient]
    }

    # Two scan flops a chain in the spine, and the scan enable buffer
    set flop_y [expr {$spine_ly + 5.4}]
    for {set chain 0} {$chain < 8} {incr chain} {
        foreach stage {0 1} {
            lappend components [format "- u_dpd.chain%d_stage%d SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;" \
                $chain $stage [dbu [expr {40.5 + 40.5 * $chain + 2.7 * $stage}]] [dbu $flop_y]]
        }
    }
    lappend components "- scan_en_buffer BUFx2_ASAP7_75t_L + PLACED ( [dbu 390.0] [dbu 10.8] ) N ;"
    lappend components "- scan_en_inverter INVx2_ASAP7_75t_L + PLACED ( [dbu 392.7] [dbu 10.8] ) N ;"

    # Pins: capture west, residual and weight east, clk and rst_n south under the centre column, the rest south under
    # the east column
    set pins {}
    lappend pins [pin cap_valid INPUT west 150.0 M4 $die_ux $die_uy]
    lappend pins [pin cap_ready OUTPUT west 151.0 M4 $die_ux $die_uy]
    lappend pins [pin res_valid OUTPUT east 100.0 M4 $die_ux $die_uy]
    lappend pins [pin wgt_ready INPUT east 101.0 M4 $die_ux $die_uy]
    set x [expr {$centre_x + 20.016}]
    foreach name {clk rst_n} {
        lappend pins [pin $name INPUT south $x M5 $die_ux $die_uy]
        set x [expr {$x + 0.192}]
    }
    set x 386.004
    foreach name {apb_pclk apb_presetn apb_psel scan_en test_mode} {
        if {$case eq "top_bad_pins" && $name eq "apb_psel"} {
            lappend pins [pin $name INPUT west 60.0 M4 $die_ux $die_uy]
        } else {
            lappend pins [pin $name INPUT south $x M5 $die_ux $die_uy]
        }
        set x [expr {$x + 0.192}]
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend pins [pin "scan_in\[$chain\]" INPUT south $x M5 $die_ux $die_uy]
        lappend pins [pin "scan_out\[$chain\]" OUTPUT south [expr {$x + 0.192}] M5 $die_ux $die_uy]
        set x [expr {$x + 0.384}]
    }

    # Chain K through its two flops and then tile K
    # In top_bad_chain, chains 3 and 4 run through each other's tiles. The wires into tiles 0 (R0) and 7 (R180) run
    # on M4 in the spine and end on M5 on the tile's scan_in pin, in top_bad_pin_access 2 um into tile 0.
    set pin_x [expr {$tile_pin_x + 5 * $tile_pin_step}]
    set entries [list 0 [lindex $slots 0] $pin_x $spine_uy -1 \
                      7 [lindex $slots 0] [expr {$tile_ux - $pin_x}] $spine_ly 1]
    set enables {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set tile $chain
        if {$case eq "top_bad_chain" && $chain in {3 4}} {
            set tile [expr {7 - $chain}]
        }
        set tile_name "u_dpd.g_tiles.g_lane\\\[$tile\\\].u_lane"
        set own_tile "u_dpd.g_tiles.g_lane\\\[$chain\\\].u_lane"
        set route ""
        foreach {lane column offset edge outward} $entries {
            if {$lane != $chain} continue
            set stub_x [expr {$column + $offset}]
            set stub_y [expr {$edge + $outward}]
            set depth [expr {$case eq "top_bad_pin_access" && $lane == 0 ? 2.0 : 0.042}]
            set route [join [list " + ROUTED M4 ( [dbu [expr {40.5 + 40.5 * $chain + 2.7}]] [dbu $stub_y] ) ( [dbu $stub_x] * )" \
                "NEW M4 ( [dbu $stub_x] [dbu $stub_y] ) VIA45" \
                "NEW M5 ( [dbu $stub_x] [dbu $stub_y] ) ( * [dbu [expr {$edge - $outward * $depth}]] )"] "\n      "]
        }
        lappend nets "- scan_in\[$chain\] ( PIN scan_in\[$chain\] ) ( u_dpd.chain${chain}_stage0 SI ) ;"
        lappend nets "- link$chain ( u_dpd.chain${chain}_stage0 QN ) ( u_dpd.chain${chain}_stage1 SI ) ;"
        lappend nets "- enter$chain ( u_dpd.chain${chain}_stage1 QN ) ( $tile_name scan_in )$route ;"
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

    # A long net over the tiles on M6 and M7
    # In top_bad_signal it crosses tile 5 on M4 as well.
    set over [expr {$spine_uy + 43.0}]
    set route [list "+ ROUTED M6 ( [dbu 10.0] [dbu $over] ) ( [dbu 200.0] * )" \
        "NEW M6 ( [dbu 200.0] [dbu $over] ) VIA67" \
        "NEW M7 ( [dbu 200.0] [dbu $over] ) ( [dbu 260.0] * )" \
        "NEW M7 ( [dbu 260.0] [dbu $over] ) ( * [dbu 40.0] )"]
    if {$case eq "top_bad_signal"} {
        lappend route "NEW M4 ( [dbu 230.0] [dbu 40.0] ) ( [dbu 290.0] * )"
    }
    lappend nets "- cap_valid ( PIN cap_valid ) [join $route "\n      "] ;"

    # Grid: M8 and M9 across the tiles, joining tile 0's VDD pin, M5 to M7 in the top's own area
    # In top_bad_strap an M6 strap crosses the north row.
    set tile_vdd [expr {[lindex $slots 0] + 30.0}]
    set grid [list "+ ROUTED M8 288 + SHAPE STRIPE ( [dbu $tile_vdd] [dbu $margin] ) ( * [dbu $core_uy] )" \
        "NEW M7 0 + SHAPE STRIPE ( [dbu $tile_vdd] [dbu [expr {$spine_uy + 40.0}]] ) VIA78" \
        "NEW M9 544 + SHAPE STRIPE ( [dbu $margin] [dbu 60.0] ) ( [dbu $core_ux] * )" \
        "NEW M5 120 + SHAPE STRIPE ( [dbu 20.0] [dbu $margin] ) ( * [dbu $core_uy] )" \
        "NEW M6 288 + SHAPE STRIPE ( [dbu $margin] [dbu [expr {$spine_ly + 13.5}]] ) ( [dbu $core_ux] * )" \
        "NEW M7 544 + SHAPE STRIPE ( [dbu [expr {$centre_x + 20.0}]] [dbu $margin] ) ( * [dbu $core_uy] )"]
    if {$case eq "top_bad_strap"} {
        lappend grid "NEW M6 288 + SHAPE STRIPE ( [dbu $margin] [dbu [expr {$spine_uy + 20.0}]] ) ( [dbu $core_ux] * )"
    }
    set specials [list "- VDD + USE POWER\n      [join $grid "\n      "] ;"]

    write_def $case.def almach_dpd8 $die_ux $die_uy [rows $margin $margin $core_ux $core_uy] $components $pins $nets $specials
}

cd [file dirname [info script]]
foreach case {tile tile_bad_obs_full tile_bad_obs_open} {
    write_tile_lef $case
}
foreach case {tile_good tile_bad_sram_side tile_bad_sram_orient tile_bad_pin_side tile_bad_pin_layer tile_bad_supply
              tile_bad_chain tile_bad_wires tile_bad_via} {
    write_tile $case
}
foreach case {top_good top_bad_aspect top_bad_area top_bad_strap top_bad_signal top_bad_pin_access top_bad_orientation
              top_bad_order top_bad_chain top_bad_pins top_bad_srams top_bad_test_enable} {
    write_top $case
}
