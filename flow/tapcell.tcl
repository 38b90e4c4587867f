# ==============================================================================
# tapcell.tcl : row cutting, end caps and well taps
# ==============================================================================

# Row pieces under 12 um are dropped. That removes the rows of the 10 um
# channels between SRAM columns, which are kept free of cells.
tapcell \
    -distance        25 \
    -tapcell_master  $::env(TAP_CELL_NAME) \
    -endcap_master   $::env(TAP_CELL_NAME) \
    -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width   12
