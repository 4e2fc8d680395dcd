# Tap and end cells

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(NARROW_ROW_UM)

# Place the spare groups among the taps
source [file join $::env(BASE_FLOW_DIR) spare_cells.tcl]
