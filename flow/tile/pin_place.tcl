# Pin placement on the spine edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set halo $::env(MACRO_HALO_UM)

# Span the logic between the SRAMs on the south edge
set logic_lx -1e9
set logic_ux 1e9
set core_mid [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $core_mid} {
        set logic_lx [expr {max($logic_lx, double([$box xMax]) / $dbu + $halo)}]
    } else {
        set logic_ux [expr {min($logic_ux, double([$box xMin]) / $dbu - $halo)}]
    }
}
set span_lx [expr {$logic_lx + 0.2}]
set span_ux [expr {$logic_ux - 0.2}]

# Order the ports from west to east
# Lanes 0 to 3 stand west to east at R0, so basis_in takes the west end, facing the previous lane, and basis_out
# the east end, facing the next. Each bus runs in ascending bit order, so one lane's basis_out and the next lane's
# basis_in line up bit for bit. The command, clock, reset, scan and lane index sit beside basis_in, the sums and
# the maximum beside basis_out.
proc bits {name} {
    set ports [get_ports -quiet "${name}\[*\]"]
    if {![llength $ports]} {
        return [list $name]
    }
    set indexed {}
    foreach port $ports {
        regexp {\[(\d+)\]$} [get_name $port] -> index
        lappend indexed [list $index [get_name $port]]
    }
    return [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]
}
set order {}
foreach name {basis_in cmd lane_index rst scan_en scan_in clk scan_out sum_valid sum_row sum_re sum_im max_valid
              max_len basis_out} {
    lappend order {*}[bits $name]
}
set count [llength [get_ports *]]
if {[llength $order] != $count} {
    error "pin_place: [llength $order] of $count ports ordered"
}

# Collect free tracks on M5
# Every pin is on M5. The lanes of the south row stand at R180, mirrored in x, and only one vertical layer can land
# on the top's tracks there, since the M3 and M5 track grids would each need a different offset of the mirrored edge.
# M5 tracks under the power straps and beside them are left out, so that each pin runs north on a free track.
set strap_pitch $::env(M5_STRAP_PITCH_UM)
set strap_offset $::env(M5_STRAP_OFFSET_UM)
set strap_span $::env(M5_STRAP_SPAN_UM)
proc tracks {first pitch from to} {
    set found {}
    for {set x [expr {$first + ceil(($from - $first) / $pitch) * $pitch}]} {$x <= $to} {set x [expr {$x + $pitch}]} {
        lappend found $x
    }
    return $found
}
set m5 {}
foreach x [tracks 0.012 0.048 $span_lx $span_ux] {
    set within [expr {fmod($x - $core_lx - $strap_offset + 0.1, $strap_pitch)}]
    if {$within > $strap_span + 0.2} {
        lappend m5 $x
    }
}
if {[llength $m5] < $count} {
    error "pin_place: $count ports but only [llength $m5] free M5 tracks"
}

# Spread the pins evenly over the free tracks
set slots {}
set step [expr {double([llength $m5] - 1) / max(1, $count - 1)}]
for {set i 0} {$i < $count} {incr i} {
    lappend slots [lindex $m5 [expr {int(round($i * $step))}]]
}
puts [format "pin_place: %d ports from x %.2f to %.2f um on M5, %d free tracks" $count $span_lx $span_ux [llength $m5]]

# Place and fix each pin
foreach name $order x $slots {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}
puts "pin_place: [lindex $order 0] at x [format %.3f [lindex $slots 0]] um, [lindex $order end] at x [format %.3f [lindex $slots end]] um"
