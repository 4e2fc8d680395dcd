# Lane tile, scan shift mode

set shift_period 10000

# Clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is left free
# Shift and capture are both timed in this mode, with the scan-enable tree into the scan muxes and the clock gates'
# test enables.

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Every port on clk
set port_delay [expr {0.40 * $shift_period}]
set timed_inputs [get_ports -filter "direction == input" *]
set timed_inputs [lsearch -all -inline -not -exact $timed_inputs [get_ports clk]]
set_input_delay {*}[at_mean_arrival clk] -max $port_delay $timed_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $timed_inputs
set_output_delay {*}[at_mean_arrival clk] -max $port_delay [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
