# Synthesis of almach_dpd

set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Read the slow corner libraries, SRAM views last
# The first library sets the units, so the kit cells (ps, fF) come before the SRAM views (ns, pF).
puts "synth: reading [llength $::env(SYNTH_LIBS)] libraries"
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_thread_count $::env(NUM_CORES)

# Bar cells
# Every flop must have a scan twin, so DFFHQx4 and the other flops without one are barred.
set_dont_use $::env(SYNTH_DONT_USE)

# Free the clock gate cell
# The flow bars every ICG cell from repair, so the one cell that synthesis infers is freed here alone.
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# Tie and port buffer cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep registers as written
# Sign-off pairs registers with the RTL by name, and the scan swap needs each register in its own flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# Read the RTL
puts "synth: reading [llength $::env(SYNTH_FILES)] source files"
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design

# Read the functional constraints
# A period given by the environment replaces the sign-off period, so that logic can be built for the later clock.
set scan_en_free 1
if {[info exists ::env(SYNTH_CORE_PERIOD)]} {
    set core_period $::env(SYNTH_CORE_PERIOD)
    puts "synth: building for a core period of $core_period ps"
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Infer clock gates
# Registers that share an enable over at least the given number of bits take a kit clock gate in place of
# their hold multiplexers. The layout flow ties each gate's test enable to scan_en.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

# Synthesize
# A folder named by SYNTH_HINTS gets the inner stages for the equivalence check. They leave the netlist as it is.
puts "synth: mapping $top at $::env(NUM_CORES) threads"
set stages {}
if {[info exists ::env(SYNTH_HINTS)]} {
    set stages [list -stages $::env(SYNTH_HINTS)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

# Write the netlist and reports
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_results
puts "synth: wrote $netlist"

# Write the hints for the equivalence check
if {[info exists ::env(SYNTH_HINTS)]} {
    write_hints $::env(SYNTH_HINTS)
    puts "synth: wrote the stages and hints in $::env(SYNTH_HINTS)"
}
