# Eight-lane top, shift mode

# Run the four-lane block's shift constraints
# The ports are those of the four-lane block, and shift runs at 100 MHz whatever the core period.
source [file join [file dirname [info script]] shift.sdc]

# Hold margin on the input ports in the flow
# As in functional mode: the layout flow repairs hold on every input port path but the resets' to PORT_HOLD_MARGIN_PS.
if {[info exists ::env(PORT_HOLD_MARGIN_PS)]} {
    set margin_inputs {}
    foreach port $timed_inputs {
        if {[get_name $port] ni {rst_n apb_presetn}} {
            lappend margin_inputs $port
        }
    }
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(PORT_HOLD_MARGIN_PS)}] $margin_inputs
}

# Hold margin on the reset in the flow
# The core reset synchronizer's first stage is clocked about 35 ps early from a clock buffer of its own, which leaves
# its input from rst_n room for hold delay under the functional wire bound. The layout flow exports
# RESET_HOLD_MARGIN_PS, so that it repairs that path's shift hold to this margin too; at the flow's general 5 ps it
# came out at +4.7 to +5.7 ps at FF (run r49). Sign-off reads the minimum delay of 0.
if {[info exists ::env(RESET_HOLD_MARGIN_PS)]} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(RESET_HOLD_MARGIN_PS)}] [get_ports rst_n]
}
