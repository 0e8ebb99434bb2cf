# ------------------------------------------------------------------------
# tapcell.tcl  Well taps and end caps of the partition rows
# ------------------------------------------------------------------------

# Rows are cut around the SRAMs by their halo. Pieces under 14 um beside an
# SRAM would hold too few taps, so they are dropped and get no cells.
tapcell \
  -distance        $::env(FP_TAP_DISTANCE) \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width   14
