# ===========================================================================
# config_compact.mk : layout flow settings of the area-reduced derivative
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# (6,360.7 um2 of cells + 12,172.2 um2 of macros) / 0.60 = 30,888 um2 of
# core. 511 rows of 4,136 sites give 223.344 x 137.97 um (60.14%), in a die
# 2.16 um larger on every side, 227.664 x 142.29 um at 1.600:1.
export DIE_AREA  = 0 0 227.664 142.29
export CORE_AREA = 2.16 2.16 225.504 140.13

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/compact/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/compact/macro_place.tcl

# Band stacks on one strap in four, fed by M3 stripes, to free M4 in the
# crossbar band above the region buffers
export BAND_STACKS = fed

# M6 straps over the region buffers at 5.4 um and M7 at 2.7 um, because
# the words of the west buffers cross the east ones on M6
export BUFFER_GRID = open_m6

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Macro clock pins 15 ps early in place of 25. With the region buffers in
# the corner nearest the tree's south-west branches, 25 ps put them 83 ps
# ahead of the latest core flop at SS, over the domain's 80 ps.
export MACRO_CLOCK_EARLY = -15

# Sink clusters at most 30 um across. The flops behind a queue entry's clock
# gate lie both beside the installer and along the north edge, and the
# entry's tree reached the north ones last: 355.5 ps at SS with the
# builder's own clusters (run s38), 350.0 ps with these (run k4).
export CTS_ARGS += -sink_clustering_max_diameter 30

# Scan inputs buffered at their pins (flow/cts_post.tcl), because the
# views read the longest scan input net 10.8 ps late (run s38)
export SCAN_INPUT_BUFFERS = 1
