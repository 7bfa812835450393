# ===========================================================================
# floorplan_post.tcl : constraint check and scan flop swap
# ===========================================================================

source [file join [file dirname [info script]] checks.tcl]

check_constraints

# Scan swap
set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
} else {
  puts "Scan swap skipped: [file tail $scan_swap] is not in the flow yet."
}
