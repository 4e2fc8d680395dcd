# Parasitics of a routed level for its hand-off views
# The layout is read from its DEF. Each cut layer gets the platform's via resistance, which the technology LEF
# lacks, and the wires are extracted with the kit's rules at their one process corner.

source [file join [file dirname [info script]] cut_resistance.tcl]

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set_cut_resistance $::env(PLATFORM_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_spef: wrote $::env(EXTRACT_SPEF) from [file tail $::env(EXTRACT_DEF)]"
