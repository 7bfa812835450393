# ===========================================================================
# tapcell.tcl : row cuts, endcaps and well taps
# ===========================================================================

# Rows stop 1 um short of a macro side, so the 18 um channels keep rows of
# 16 um, long enough for a tap of their own.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   1.0 \
  -halo_width_y   0.54
