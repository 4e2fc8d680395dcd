# Hand-off views of the routed tile

set views $::env(VIEW_DIR)
set name $::env(VIEW_NAME)
file mkdir $views
set ::clock_tree_built 1

# Constraints of one mode, as the timer holds them against the routed tree
if {[info exists ::env(VIEW_MODE)]} {
    read_db $::env(VIEW_DB)
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    source $::env(VIEW_SDC)
    write_sdc -no_timestamp [file join $views ${name}_$::env(VIEW_MODE).sdc]
    puts "write_views: wrote the $::env(VIEW_MODE) constraints"
    exit
}

# Timing model, parasitics and abstract of one corner
# Each corner has a session of its own, since with several loaded the fast model takes the slow clock-to-output.
# The constraints are read without their driving cells, which the model would otherwise count into every arc.
# scan_en is left free, so that the model carries its arcs into the scan muxes and clock gates for the top's
# shift mode.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::timing_views 1
set ::scan_en_free 1
source $::env(VIEW_SDC)

# Extract and annotate the wires
# The kit's extraction rules hold one process corner, so each corner's file comes from the same rules.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set spef [file join $views ${name}_$corner.spef]
write_spef $spef
read_spef $spef
puts "write_views: wrote $spef"

# Write the timing model
set lib [file join $views ${name}_$corner.lib]
write_timing_model -library_name ${name}_$corner $lib
puts "write_views: wrote $lib"

# Write the abstract once
# Every shape is written; the obstructions are cut to M1 to M5 in full and the straps above by abstract_obs.py.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef [file join $views $name.lef.raw]
    puts "write_views: wrote the abstract"
}
