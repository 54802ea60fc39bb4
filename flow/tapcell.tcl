# ------------------------------------------------------------------
# tapcell.tcl  Well taps and end caps
# ------------------------------------------------------------------
# Taps every 20 um, staggered between rows, keep every cell well inside the
# kit's 30 um from a tap along both wells. End caps at both ends of each row
# also serve the short rows that the macro halos cut off, since tapcell
# cuts the rows around each macro and its halo first.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
