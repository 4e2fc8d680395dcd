# Scan shift mode

set shift_period 10000

# Clock
# The test clock mux clocks the APB domain from clk, so one clock reaches every register.
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the test clock for the APB domain
set_case_analysis 1 [get_ports test_mode]

# Scan enable is left free
# Shift and capture are both timed in this mode. With scan_en free, the scan data paths, the functional paths of the
# capture cycle (core to APB registers included, which clk clocks through the test clock mux) and the scan-enable
# tree into the scan muxes and the clock gates' test enables are all timed at the shift period.

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Every port on clk
# apb_pclk is no clock in this mode, so it is timed like any other input. scan_en gets the same budget.
set port_delay [expr {0.40 * $shift_period}]
set timed_inputs [get_ports -filter "direction == input" *]
set timed_inputs [lsearch -all -inline -not -exact $timed_inputs [get_ports clk]]
set_input_delay {*}[at_mean_arrival clk] -max $port_delay $timed_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $timed_inputs
set_output_delay {*}[at_mean_arrival clk] -max $port_delay [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]

# Resets
# In test mode each reset synchronizer passes its pin straight through to the unit resets, so that the tester drives
# rst_n and apb_presetn like any other input. Both are therefore timed on clk with setup and hold, with the port
# budget above, and carry none of the exceptions that functional mode gives an asynchronous reset.
