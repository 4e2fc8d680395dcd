# Clock tree preparation

# Take the SRAM clock gates off the clock
# Each SRAM is clocked through its own gate. The tree builder would balance the gates to the register leaves and
# clock the SRAMs late, so post_cts.tcl hangs each gate on the register tree once it is built, ahead of the leaves.
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm clk] getNet]
    if {$gated eq "NULL"} {
        error "pre_cts: [$inst getName] has no clock"
    }
    set gate ""
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$gated getITerms]] != 2} {
        error "pre_cts: [$inst getName] is not clocked by a clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "pre_cts: the clock gate [$gate getName] is not clocked by clk"
    }
    $pin disconnect
    incr taken
}
puts "pre_cts: $taken SRAM clock gates taken off clk"
