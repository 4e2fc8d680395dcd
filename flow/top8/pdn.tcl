# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the lower straps off the tiles
# A tile obstructs M6 and M7 only at its own straps, since the top routes its signals there, so the grid would run the
# top's M5 to M7 straps across it. Blockages on those layers over each tile hold them off while the grid is built,
# and post_pdn.tcl takes them away again.
set ::tile_pdn_blockages {}
set tech [[ord::get_db] getTech]
set clearance [expr {round(0.2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dpd_lane_tile"} continue
    set box [$inst getBBox]
    foreach layer {M5 M6 M7} {
        lappend ::tile_pdn_blockages [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
            [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

# Core grid
# M8 and M9 straps are the top's supply pins and cross the tiles. The lower straps stay in the top's own area.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias for the deck
# At the default pitch the V6 and V7 cuts stand 34 nm apart and the V8 cuts break the wire rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The M5 straps cross the SRAMs and join their M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tile grid
# The M8 straps over each tile join its M7 supply pins.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells {dpd_lane_tile} -orient {R0 R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch {0.078 0.078}
