# Derates, drive and load

# Derate every cell and net by 5% early and late
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%
# The SRAM views exist at the typical corner only, so their delays get twice the derate of the kit cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drive every input, clocks included
# The block's timing views are written with ::timing_views set and no driver, because a driver at the ports would
# count into every arc of the views and again at the parent's own drivers.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Load every output
set_load 10 [all_outputs]
