# Netlist of a layout for the equivalence check

read_db $::env(EQUIV_LAYOUT)
set block [ord::get_db_block]

# Remove the scan outputs
# The RTL ties scan_out low and the stitching drives it from the chains, so the reference leaves these ports out too.
set removed 0
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
        incr removed
    }
}
if {$removed == 0} {
    error "equiv: the layout has no scan_out port"
}
puts "equiv: removed $removed scan output ports"

# Write the netlist without the physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
puts "equiv: wrote $::env(EQUIV_NETLIST)"
