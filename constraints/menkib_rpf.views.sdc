# ===========================================================================
# menkib_rpf.views.sdc : functional constraints for the timing views
# ===========================================================================

# The views are written from the routed block, so the port budgets count
# from its built tree.
set ::clock_tree_built 1

# The functional constraints are read without their input driving cells.
# A timing model counts the clock port's driver into every arc, which made
# hold at the next level look about 25 ps better than flat timing.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

# The whole-design cell derates are kept for the views, because the model
# writer leaves them out of the clock-to-output arcs.
rename set_timing_derate views_set_timing_derate
proc set_timing_derate {args} {
  if {[llength $args] == 3 && [lindex $args 2] eq "-cell_delay"} {
    set ::view_derate([string trimleft [lindex $args 0] -]) [lindex $args 1]
  }
  views_set_timing_derate {*}$args
}

source [file join [file dirname [info script]] menkib_rpf.func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename views_set_timing_derate set_timing_derate
