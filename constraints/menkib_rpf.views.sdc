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
source [file join [file dirname [info script]] menkib_rpf.func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
