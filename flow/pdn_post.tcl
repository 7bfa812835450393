# ===========================================================================
# pdn_post.tcl : grid check and floorplan DEF
# ===========================================================================

source [file join [file dirname [info script]] checks.tcl]

check_supplies -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
