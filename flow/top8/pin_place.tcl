# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ux [expr {double([$core xMax]) / $dbu}]

# Find the spine between the tile rows
set spine_ly -1.0
set spine_uy 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpd_lane_tile"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_uy [expr {min($spine_uy, double([$box yMin]) / $dbu)}]
    } else {
        set spine_ly [expr {max($spine_ly, double([$box yMax]) / $dbu)}]
    }
}
puts [format "pin_place: side pins between y %.2f and %.2f um" $spine_ly $spine_uy]
set spine_mid [expr {($spine_ly + $spine_uy) / 2.0}]

# Capture stream on the west edge of the spine
set capture [get_ports {cap_valid cap_ready cap_data[*] cap_chain[*] cap_last}]
set_io_pin_constraint -pin_names $capture -region [format "left:%.2f-%.2f" $spine_ly $spine_uy]

# Residual stream and weight port on the east edge of the spine
# The residual takes the lower half and the weight port, whose SRAM stands north of the spine, the upper half.
set residual [get_ports {res_valid res_data[*]}]
set weights [get_ports {wgt_valid wgt_ready wgt_data[*] wgt_chain[*] wgt_last}]
set_io_pin_constraint -pin_names $residual -region [format "right:%.2f-%.2f" $spine_ly $spine_mid]
set_io_pin_constraint -pin_names $weights -region [format "right:%.2f-%.2f" $spine_mid $spine_uy]

# Core clock and reset on the south edge under the centre column
# The tree then reaches about 300 um from its pin instead of 450 um from the south-east corner, which costs insertion
# delay that the tiles' registers, 175 ps inside the tile at the slow corner, must be balanced to, and which the
# reset's functional bound counts (run r39). They stand beside the q pair of the vector store.
set q_pair_ux 0.0
foreach inst [$block getInsts] {
    if {[string match {*u_vector_store?u_q_a?u_macro} [$inst getName]]} {
        set q_pair_ux [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
}
if {$q_pair_ux == 0.0} {
    error "pin_place: no SRAM u_vector_store.u_q_a.u_macro"
}
set core_pins_lx [expr {$q_pair_ux + $::env(MACRO_HALO_UM) + 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region [format "bottom:%.2f-%.2f" $core_pins_lx [expr {$core_pins_lx + 4.0}]]
puts [format "pin_place: clk and rst_n on the south edge from x %.2f um" $core_pins_lx]

# APB clock and reset, APB and scan on the south edge under the east column
# APB takes the west end, its clock and reset the middle and scan the east end. The pitch closes up where the column
# is too narrow for the usual one.
set column_lx [expr {$core_ux - $::env(EAST_COLUMN_UM)}]
set clocks [get_ports {apb_pclk apb_presetn}]
set apb [lsearch -all -inline -not -regexp [lmap port [get_ports {apb_*}] {get_name $port}] {^apb_(pclk|presetn)$}]
set scan [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set count [expr {[llength $apb] + [llength $clocks] + [llength $scan]}]
set pitch [expr {min($::env(PIN_PITCH_UM), ($::env(EAST_COLUMN_UM) - 2.0) / $count)}]
set south_lx [expr {($column_lx + $core_ux - $count * $pitch) / 2.0}]
set clocks_lx [expr {$south_lx + [llength $apb] * $pitch}]
set scan_lx [expr {$clocks_lx + [llength $clocks] * $pitch}]
set south_ux [expr {$scan_lx + [llength $scan] * $pitch}]
set_io_pin_constraint -pin_names [get_ports $apb] -region [format "bottom:%.2f-%.2f" $south_lx $clocks_lx]
set_io_pin_constraint -pin_names $clocks -region [format "bottom:%.2f-%.2f" $clocks_lx $scan_lx]
set_io_pin_constraint -pin_names $scan -region [format "bottom:%.2f-%.2f" $scan_lx $south_ux]
puts [format "pin_place: %d south pins from x %.2f to %.2f um at a pitch of %.3f um, clocks from %.2f um" \
    $count $south_lx $south_ux $pitch $clocks_lx]

# Place the pins and fix them
# With TOP8_PIN_FILE the pins take the positions that a released abstract gave them, so that a chip that joined that
# release joins this one alike; the regions above then stand as the rule that those positions keep.
if {[info exists ::env(TOP8_PIN_FILE)] && $::env(TOP8_PIN_FILE) ne ""} {
    source $::env(TOP8_PIN_FILE)
    puts "pin_place: pins placed from [file tail $::env(TOP8_PIN_FILE)]"
} else {
    place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
}
set fixed 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        $pin setPlacementStatus FIRM
        incr fixed
    }
}
puts "pin_place: $fixed pins fixed"
