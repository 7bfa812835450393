# ===========================================================================
# global_place_post.tcl : scan chain stitching by location
# ===========================================================================

set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "Scan stitching skipped: [file tail $scan_stitch] is not in the flow yet."
}

# Spare cells join after the chains, so that none is stitched
source [file join [file dirname [info script]] spare_cells.tcl]
