# ===========================================================================
# floorplan_pre.tcl : cell restrictions before the floorplan repair
# ===========================================================================

# The floorplan step sizes and swaps flavors before any later stage sets
# the restricted cells, and with the SLVT views loaded it gave about 2,100
# cells SLVT, scan flops among them. The restrictions hold from here on.
set_dont_use $::env(DONT_USE_CELLS)
