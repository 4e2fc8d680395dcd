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

# Hold margin on the input ports in the flow
# The layout flow exports PORT_HOLD_MARGIN_PS, so that it repairs hold on every input port path to that margin in
# both modes (finding 30). Sign-off reads the ports' minimum delay of 0 above. The resets keep the flow's own margin:
# their functional bound leaves no room for 25 ps more delay on their wire (run r39).
if {[info exists ::env(PORT_HOLD_MARGIN_PS)]} {
    # The reset's wire bound keeps RESET_BOUND_MARGIN_PS in the flow: its reference register, the one nearest the
    # mean arrival, and that register's latency came out otherwise in the flow than at sign-off, which read the
    # bound 12 ps worse (run r39).
    set_max_delay -ignore_clock_latency [expr {$core_period - $::env(RESET_BOUND_MARGIN_PS)}] -from [get_ports rst_n]
    set margin [expr {-$::env(PORT_HOLD_MARGIN_PS)}]
    set_input_delay {*}[at_mean_arrival clk] -min $margin [concat $capture_inputs [get_ports {wgt_ready scan_in[*]}]]
    set_input_delay {*}[at_mean_arrival apb_pclk] -min $margin $apb_inputs
}
