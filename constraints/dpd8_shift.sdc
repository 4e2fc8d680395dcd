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
