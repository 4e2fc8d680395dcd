# Hand-off views of a routed level: the timing model of one corner, or the abstract, or the constraints of one mode
# HANDOFF_DB is the level's database and HANDOFF_LIBS the libraries of the corner, hardened blocks' models included.
# Each corner has a session of its own, since with several corners loaded the fast model takes the slow
# clock-to-output.

set views $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)
file mkdir $views
set ::clock_tree_built 1
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Constraints of one mode, as the timer holds them against the routed tree
if {[info exists ::env(HANDOFF_MODE)]} {
    source $::env(HANDOFF_SDC)
    write_sdc -no_timestamp [file join $views ${name}_$::env(HANDOFF_MODE).sdc]
    puts "write_handoff: wrote the $::env(HANDOFF_MODE) constraints"
    exit
}

# Abstract: every layer that the level uses is blocked over its whole outline
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
    puts "write_handoff: wrote the abstract"
    exit
}

# Timing model of one corner, on the parasitics extracted as the sign-off extracts them
# The constraints are read without their driving cells, which the model would otherwise count into every arc.
# HANDOFF_SCAN_EN_FREE leaves scan_en free, so that the model keeps its arcs into the scan muxes.
set corner $::env(HANDOFF_CORNER)
set ::timing_views 1
if {[info exists ::env(HANDOFF_SCAN_EN_FREE)] && $::env(HANDOFF_SCAN_EN_FREE) eq "1"} {
    set ::scan_en_free 1
}
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set lib [file join $views ${name}_$corner.lib]
write_timing_model -library_name ${name}_$corner $lib
puts "write_handoff: wrote $lib from [file tail $::env(HANDOFF_SPEF)]"
