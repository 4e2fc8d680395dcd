# Clock tree preparation

# Take the SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from their registers.
# post_cts.tcl hangs each of them on the register tree once it is built.
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "pre_cts: [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    incr taken
}
puts "pre_cts: $taken SRAM clock pins taken off clk"
