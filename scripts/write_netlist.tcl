# Netlist of a layout

if {[string match *.def $::env(NETLIST_LAYOUT)]} {
    foreach lef $::env(NETLIST_LEFS) {
        read_lef $lef
    }
    read_def $::env(NETLIST_LAYOUT)
} else {
    read_db $::env(NETLIST_LAYOUT)
}
write_verilog $::env(NETLIST_OUTPUT)
puts "scan-shift: wrote $::env(NETLIST_OUTPUT) from $::env(NETLIST_LAYOUT)"
