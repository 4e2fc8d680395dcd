# Core reset synchronizer beside rst_n

# Place the synchronizer's stages at the pin
# rst_n's functional bound leaves its wire the period less the mean clock latency and 40% of the period, about
# 140 ps at the slow corner, and the placer left the synchronizer 300 um from the pin once clk and rst_n moved to the
# centre column (run r39). Both stages stand within 10 um of the pin, and are legalized there. The test mode's bypass
# stays where the placer puts it, at the root of the core reset's tree: at the pin it cost that tree 200 ps.
source $::env(FLOW_DIR)/site_search.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
index_rows
set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
set stages {}
foreach name {u_dpd.u_core_reset.u_sync.first_stage$_DFF_P_ u_dpd.u_core_reset.u_sync.sync_out$_DFF_P_} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "reset_place: no register $name"
    }
    lappend stages $inst
}
set width 0
foreach inst $stages {
    incr width [[$inst getMaster] getWidth]
}
set place [find_free_place $pin_x $pin_y $width [expr {10 * $dbu}]]
if {$place eq ""} {
    error "reset_place: no free place within 10 um of rst_n"
}
place_fixed $stages {*}$place
foreach inst $stages {
    $inst setPlacementStatus PLACED
}
lassign [[lindex $stages 0] getLocation] x y
puts [format "reset_place: the core reset synchronizer at (%.3f, %.3f) um, beside rst_n at (%.3f, %.3f) um" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
