# Eight-lane top, functional mode

# Run the four-lane block's constraints at 833.333 ps
# Every port budget there is a share of the core period, so the budgets follow the clock.
set ::core_period 833.333
source [file join [file dirname [info script]] func.sdc]

# Drop setup from scan_en and the scan inputs while the flow leaves scan_en free
# The flow frees scan_en only so that the shift paths get their hold repaired. Sign-off holds it low in this mode,
# which turns off every check at the scan inputs of the flops, and shift mode times these paths at 10 ns. At
# 833.333 ps the scan_en tree would have to cross the die from the south-east corner to every scan flop, and the
# tiles' models keep 60% of the period for it inside, so their setup is left to shift mode.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}
