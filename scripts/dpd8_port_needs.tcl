# What the routed lane tile needs inside for each group of its spine and scan ports, at one corner
# For each group: the worst setup slack of its paths against the tile's constraints, and the share of the period that
# the tile's own part of those paths takes, counted from the mean clock arrival at its registers with the setup
# uncertainty: the budget's inside share less that slack. Run on the sign-off's parasitics.
# NEEDS_LIBS, NEEDS_DB, NEEDS_SDC, NEEDS_SPEF, NEEDS_PERIOD (ps), NEEDS_GROUPS: {name direction outside_pct patterns}

foreach lib $::env(NEEDS_LIBS) {
    read_liberty $lib
}
read_db $::env(NEEDS_DB)
set ::clock_tree_built 1
# scan_en is left free, as in the layout flow, so that the scan ports' paths are timed
set ::scan_en_free 1
source $::env(NEEDS_SDC)
read_spef $::env(NEEDS_SPEF)
set period $::env(NEEDS_PERIOD)

set failed 0
foreach group $::env(NEEDS_GROUPS) {
    lassign $group name direction outside patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        puts "port_needs: FAIL, group $name names no port"
        set failed 1
        continue
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    set worst_port ""
    set timed 0
    set untimed {}
    foreach port $ports {
        set ends [find_timing_paths $side $port -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            lappend untimed $port
            continue
        }
        incr timed
        set slack [expr {[[lindex $ends 0] slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_port [get_full_name $port]
        }
    }
    # A port that reaches no register inside (an unused command bit) is named and left out
    foreach port $untimed {
        puts "port_needs: group $name: [get_full_name $port] has no timed path inside"
    }
    if {$timed == 0} {
        puts "port_needs: FAIL, group $name: none of its [llength $ports] ports has a timed path"
        set failed 1
        continue
    }
    set inside_budget [expr {(100.0 - $outside) / 100.0 * $period}]
    set needs [expr {$inside_budget - $worst}]
    puts [format "port_needs: %-12s %-3s %3d ports  budget inside %6.1f ps  worst slack %6.1f ps  needs %6.1f ps (%4.1f%%)  at %s" \
              $name $direction $timed $inside_budget $worst $needs [expr {100.0 * $needs / $period}] $worst_port]
}
if {$failed} {
    exit 1
}
