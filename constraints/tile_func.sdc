# Lane tile, functional mode

# Core period
if {[info exists ::core_period]} {
    set core_period $::core_period
} else {
    set core_period 833.333
}

# Clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable low
# The layout flow sets ::scan_en_free, so that it times the shift paths and repairs their hold.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Spine ports
# The top's wire to and from a tile gets 60% of the period, so every input is captured and every output launched by
# a register beside its pin.
set spine_delay [expr {0.60 * $core_period}]
set spine_inputs [get_ports {rst cmd[*] basis_in[*]}]
set spine_outputs [get_ports {basis_out[*] sum_re[*] sum_im[*] sum_valid sum_row max_len[*] max_valid}]
set_input_delay {*}[at_mean_arrival clk] -max $spine_delay $spine_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $spine_inputs
set_output_delay {*}[at_mean_arrival clk] -max $spine_delay $spine_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $spine_outputs

# Lane index
# The top ties lane_index to the tile's number, so it arrives with the clock edge. The sign-off wants every input's
# max delay above zero, so it gets 1 ps.
set_input_delay {*}[at_mean_arrival clk] -max 1 [get_ports {lane_index[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {lane_index[*]}]

# Scan ports
# scan_out ends its chain at one of the top's scan_out ports, up to 350 um away across the spine, whose own budget
# is 40%. The tile launches it from a register beside its pin, so it keeps 15% of the period inside.
set scan_out_delay [expr {0.85 * $core_period}]
set_output_delay {*}[at_mean_arrival clk] -max $scan_out_delay [get_ports scan_out]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out]
set scan_delay [expr {0.40 * $core_period}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_delay [get_ports {scan_en scan_in}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in}]
