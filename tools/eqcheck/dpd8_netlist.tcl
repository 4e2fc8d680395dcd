# Netlist of a derivative level for the equivalence check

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
    error "$::env(EQUIV_NAME): the layout has no scan_out port"
}
puts "$::env(EQUIV_NAME): removed $removed scan output ports"

# Tie the scan inputs of hardened blocks low
# The RTL ties each tile's scan_in low, and the stitching drives it from the top's chain. The tile's own proof holds
# for any scan_in while scan_en is 0, so the pin is tied low here as in the RTL.
set tied 0
if {[info exists ::env(EQUIV_BLOCKS)] && $::env(EQUIV_BLOCKS) ne ""} {
    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
    if {$tie_master eq "NULL"} {
        error "$::env(EQUIV_NAME): the layout's libraries hold no TIELOx1_ASAP7_75t_L"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(EQUIV_BLOCKS)} continue
        set pin [$inst findITerm scan_in]
        if {$pin eq "NULL"} {
            error "$::env(EQUIV_NAME): [$inst getName] has no scan_in pin"
        }
        $pin disconnect
        set tie [odb::dbInst_create $block $tie_master "equiv_scan_tie_$tied"]
        set net [odb::dbNet_create $block "equiv_scan_tie_$tied"]
        [$tie findITerm L] connect $net
        $pin connect $net
        incr tied
    }
    if {$tied == 0} {
        error "$::env(EQUIV_NAME): the layout has no instance of $::env(EQUIV_BLOCKS)"
    }
}
puts "$::env(EQUIV_NAME): tied the scan inputs of $tied hardened blocks low"

# Write the netlist without the physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
puts "$::env(EQUIV_NAME): wrote $::env(EQUIV_NETLIST)"
