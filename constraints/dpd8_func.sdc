# Eight-lane top, functional mode

# Run the four-lane block's constraints at 833.333 ps
# Every port budget there is a share of the core period, so the budgets follow the clock.
set ::core_period 833.333
source [file join [file dirname [info script]] func.sdc]

# Drop setup from scan_en while the flow leaves scan_en free
# The flow frees scan_en only so that the shift paths get their hold repaired. Sign-off holds it low in this mode,
# and shift mode times its tree at 10 ns. At 833.333 ps the scan_en tree would have to cross the die from the
# south-east corner to every scan flop. The scan inputs stay timed, since their setup at a flop's scan input is
# checked in this mode too.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_false_path -setup -from [get_ports scan_en]
}
