set "::so::activity(cap_data)" {2e+08 0.5}
set "::so::activity(cap_valid)" {1e+07 0.1}
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(res_data)" {1e+08 0.25}
set "::so::activity(res_valid)" {5e+07 0.5}
set "::so::activity(u_capture.data_q\[0\]\$_DFF_P_.CLK)" {2e+08 0.05}
set "::so::activity(u_capture.data_q\[0\]\$_DFF_P_.D)" {2e+08 0.5}
set "::so::activity(u_capture.data_q\[1\]\$_DFF_P_.CLK)" {2e+08 0.05}
set "::so::activity(u_basis.state_q\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_capture.u_store_a.u_macro.ce_in)" {1e+08 0.1}
set "::so::activity(u_capture.u_store_a.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_capture.u_store_a.u_macro.rd_out)" {5e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
