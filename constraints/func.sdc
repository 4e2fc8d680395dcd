# Functional mode

# Core period
# The timing ECO reads these constraints at 833.333 ps by setting ::core_period, and every port budget follows.
if {[info exists ::core_period]} {
    set core_period $::core_period
} else {
    set core_period 869.565
}
set apb_period 10000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the functional APB clock
# test_mode steers the clock mux of the APB domain and is static in this mode.
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable low
# The layout flow sets ::scan_en_free, so that it times the shift paths and repairs their hold.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Hold scan_en low, so that the scan muxes pass functional data
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Drop setup from scan_en into the APB domain
    # Only shift mode uses these paths, and there clk clocks the APB registers at the shift period.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_pclk]
}

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Capture stream, west
set capture_delay [expr {0.45 * $core_period}]
set capture_inputs [get_ports {cap_valid cap_data[*] cap_chain[*] cap_last}]
set_input_delay {*}[at_mean_arrival clk] -max $capture_delay $capture_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $capture_inputs
set_output_delay {*}[at_mean_arrival clk] -max $capture_delay [get_ports cap_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports cap_ready]

# Residual stream, east
set residual_delay [expr {0.498 * $core_period}]
set residual_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $residual_delay $residual_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $residual_outputs

# Weight port, east
# wgt_ready drives the load enable of the output register directly, so its path has 479 ps from the pin.
set weight_delay [expr {0.42 * $core_period}]
set weight_outputs [get_ports {wgt_valid wgt_data[*] wgt_chain[*] wgt_last}]
set_input_delay {*}[at_mean_arrival clk] -max $weight_delay [get_ports wgt_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports wgt_ready]
set_output_delay {*}[at_mean_arrival clk] -max $weight_delay $weight_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $weight_outputs

# Scan data
set scan_delay [expr {0.40 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_delay $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]

# APB, south
set apb_delay [expr {0.40 * $apb_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival apb_pclk] -max $apb_delay $apb_inputs
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival apb_pclk] -max $apb_delay $apb_outputs
set_output_delay {*}[at_mean_arrival apb_pclk] -min 0 $apb_outputs

# Core reset
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $core_period}] [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# Bound the core reset within one core period
# rst_n is asynchronous and enters a two-stage synchronizer, so only its wire is bounded and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Drop hold on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]

# APB reset
set_input_delay {*}[at_mean_arrival apb_pclk] -max [expr {0.40 * $apb_period}] [get_ports apb_presetn]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]

# Bound the APB reset within one APB period
# apb_presetn is asynchronous and enters a two-stage synchronizer, so only its wire is bounded and hold is not checked.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
# Drop hold on the asynchronous APB reset
set_false_path -hold -from [get_ports apb_presetn]

# Crossings between clk and apb_pclk

# The two clocks are asynchronous. Every crossing is a handshake whose data stays still until a
# synchronizer acknowledges it, so its wire is bounded by one core period and hold is not checked.

# Bound status crossings into the APB domain
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
# Bound configuration crossings into the core domain
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
# Drop hold on status crossings
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Drop hold on configuration crossings
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
