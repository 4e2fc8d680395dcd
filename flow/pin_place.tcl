# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set halo $::env(MACRO_HALO_UM)

# Find the band between the macro rows
set south_top -1.0
set north_bottom 1e9
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x64"} {
        set south_top [expr {max($south_top, double([$box yMax]) / $dbu)}]
    } elseif {$master eq "fakeram_256x128"} {
        set north_bottom [expr {min($north_bottom, double([$box yMin]) / $dbu)}]
    }
}
set band_ly [expr {$south_top + $halo}]
set band_uy [expr {$north_bottom - $halo}]
set band_mid [expr {($band_ly + $band_uy) / 2.0}]
puts [format "pin_place: side pins between y %.2f and %.2f um" $band_ly $band_uy]

# Capture stream on the west edge
set capture [get_ports {cap_valid cap_ready cap_data[*] cap_chain[*] cap_last}]
set_io_pin_constraint -pin_names $capture -region [format "left:%.2f-%.2f" $band_ly $band_uy]

# Residual stream and weight port on the east edge
# The residual takes the lower half of the band and the weight port the upper half.
set residual [get_ports {res_valid res_data[*]}]
set weights [get_ports {wgt_valid wgt_ready wgt_data[*] wgt_chain[*] wgt_last}]
set_io_pin_constraint -pin_names $residual -region [format "right:%.2f-%.2f" $band_ly $band_mid]
set_io_pin_constraint -pin_names $weights -region [format "right:%.2f-%.2f" $band_mid $band_uy]

# Clocks, resets, APB and scan on the south edge around the centre
# Clocks and resets take the centre, APB the stretch west of it and scan the stretch east of it.
set pitch $::env(SOUTH_PIN_PITCH_UM)
set center [expr {($die_lx + $die_ux) / 2.0}]
set clocks [get_ports {clk rst_n apb_pclk apb_presetn}]
set apb [get_ports {apb_*}]
set apb [lsearch -all -inline -not -regexp [lmap port $apb {get_name $port}] {^apb_(pclk|presetn)$}]
set scan [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set clock_half [expr {4 * $pitch}]
set apb_span [expr {[llength $apb] * $pitch}]
set scan_span [expr {[llength $scan] * $pitch}]
set_io_pin_constraint -pin_names $clocks -region [format "bottom:%.2f-%.2f" \
    [expr {$center - $clock_half}] [expr {$center + $clock_half}]]
set_io_pin_constraint -pin_names [get_ports $apb] -region [format "bottom:%.2f-%.2f" \
    [expr {$center - $clock_half - $apb_span}] [expr {$center - $clock_half}]]
set_io_pin_constraint -pin_names $scan -region [format "bottom:%.2f-%.2f" \
    [expr {$center + $clock_half}] [expr {$center + $clock_half + $scan_span}]]
puts [format "pin_place: south pins from x %.2f to %.2f um, clocks at %.2f um" \
    [expr {$center - $clock_half - $apb_span}] [expr {$center + $clock_half + $scan_span}] $center]

# Place the pins and fix them
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
set fixed 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        $pin setPlacementStatus FIRM
        incr fixed
    }
}
puts "pin_place: $fixed pins fixed"
