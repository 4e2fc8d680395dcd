# Worst slack of a level, from its database and source constraints or from its netlist and constraints views
# HANDOFF_SESSION=database reads HANDOFF_DB and sources HANDOFF_SDC as the flow does once the tree is built;
# HANDOFF_SESSION=views reads HANDOFF_NETLIST, links HANDOFF_CELL and reads HANDOFF_SDC as written. Both read
# HANDOFF_SPEF and HANDOFF_LIBS, and write their figures to HANDOFF_FIGURES.

set session $::env(HANDOFF_SESSION)
set label $::env(HANDOFF_LABEL)

proc fail {message} {
    puts "handoff: $::label: FAIL, $message"
    exit 1
}

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
if {$session eq "database"} {
    read_db $::env(HANDOFF_DB)
    set ::clock_tree_built 1
    source $::env(HANDOFF_SDC)
} elseif {$session eq "views"} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_CELL)
    read_sdc $::env(HANDOFF_SDC)
} else {
    fail "no session $session"
}
read_spef $::env(HANDOFF_SPEF)

# Clocks, then the worst slack and the count of failing endpoints by check
set handle [open $::env(HANDOFF_FIGURES) w]
puts $handle "# $session figures of $label, written by scripts/check_handoff_sdc.tcl"
set count 0
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $handle "clock $clock period [format %.3f [get_property [get_clocks $clock] period]]"
    incr count
}
if {!$count} {
    fail "no clock is defined"
}
foreach check {setup hold} delay {max min} {
    if {![llength [find_timing_paths -path_delay $delay -group_path_count 1]]} {
        fail "no $check path is timed"
    }
    puts $handle "$check [format %.3f [worst_slack -$delay]]"
    puts $handle "${check}_total [format %.3f [total_negative_slack -$delay]]"
    puts $handle "${check}_violations [sta::endpoint_violation_count $delay]"
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $handle "${check}_to_$clock $slack"
    }
}
puts $handle "endpoints [sta::endpoint_count]"
puts $handle "end"
close $handle
puts "handoff: $label: $session figures in $::env(HANDOFF_FIGURES)"
