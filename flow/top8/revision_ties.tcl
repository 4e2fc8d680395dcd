# Metal revision ties of the top

source $::env(FLOW_DIR)/site_search.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
index_rows

# Place each pair beside the read multiplexer's input
# The low tie drives the bit and the high tie abuts it, so a metal revision moves the bit's net by one cell.
foreach bit {0 1 2 3} {
    set low [$block findInst u_dpd.u_apb_regs.u_metal_revision.u_lo$bit]
    set high [$block findInst u_dpd.u_apb_regs.u_metal_revision.u_hi$bit]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "revision_ties: the tie pair of bit $bit is missing"
    }
    set load {}
    foreach iterm [[[$low findITerm L] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
        }
    }
    if {$load eq ""} {
        error "revision_ties: the low tie of bit $bit drives nothing"
    }
    set box [$load getBBox]
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set place [find_free_place [expr {[$box xMax] + $width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width [expr {10 * $dbu}]]
    if {$place eq ""} {
        error "revision_ties: no free place within 10 um of [$load getName]"
    }
    place_fixed [list $low $high] {*}$place
    lassign [$low getLocation] x y
    puts [format "revision_ties: bit %d at (%.3f, %.3f) um beside %s" $bit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$load getName]]
}
