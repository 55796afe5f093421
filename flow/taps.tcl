# -----------------------------------------------------------------------------
# taps.tcl : row cutting, end caps and well taps
# -----------------------------------------------------------------------------
# Row pieces under 14 um (pin channels and short rows beside macros) get no
# tap from the tool, so they are dropped and stay free of cells.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  14
