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
# Each group keeps inside the tile what the routed tile needs on its paths at SS, with the setup uncertainty and a
# margin, and gives the top the rest as these shares of the period (Almach-DPD design plan, Lane tile floorplan). They
# equal the tile's port budgets in its sign-off configuration, from which its early timing model is written.
set spine_budgets {
    rst            input   75
    cmd[*]         input   72
    basis_in[*]    input   63
    basis_out[*]   output  64
    sum_re[*]      output  70
    sum_im[*]      output  70
    sum_valid      output  70
    sum_row        output  70
    max_len[*]     output  73
    max_valid      output  73
}
foreach {pattern direction pct} $spine_budgets {
    set delay [expr {$pct / 100.0 * $core_period}]
    if {$direction eq "input"} {
        set_input_delay {*}[at_mean_arrival clk] -max $delay [get_ports $pattern]
        set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $pattern]
    } else {
        set_output_delay {*}[at_mean_arrival clk] -max $delay [get_ports $pattern]
        set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports $pattern]
    }
}

# Lane index
# The top ties lane_index to the tile's number, so it arrives with the clock edge. The sign-off wants every input's
# max delay above zero, so it gets 1 ps.
set_input_delay {*}[at_mean_arrival clk] -max 1 [get_ports {lane_index[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {lane_index[*]}]

# Scan ports
# scan_out ends its chain at one of the top's scan_out ports, up to 350 um away across the spine. The tile launches it
# from a register beside its pin and keeps 16% of the period inside; scan_en's tree into every scan multiplexer and
# clock gate keeps 56%.
set scan_out_delay [expr {0.84 * $core_period}]
set_output_delay {*}[at_mean_arrival clk] -max $scan_out_delay [get_ports scan_out]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out]
set scan_delay [expr {0.44 * $core_period}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_delay [get_ports {scan_en scan_in}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in}]
