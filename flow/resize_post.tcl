# ===========================================================================
# resize_post.tcl : setup repair before detailed placement
# ===========================================================================

# The tier's long wires between the bank channels and the north band are
# only seen after global placement, so setup is repaired here once, ahead
# of legalisation. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -verbose
