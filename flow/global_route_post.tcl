# ===========================================================================
# global_route_post.tcl : routed-estimate timing and DEF
# ===========================================================================

# Faster flavors again on the routed estimate. A swap keeps the footprint
# and the pins, so the global routes stand.
if {[info exists ::env(VT_SETUP_MARGIN)]} {
  set ::env(VT_REPORT) $::env(REPORTS_DIR)/5_1_grt_vt_assign.rpt
  set ::env(VT_STAGE)  "on the global routes"
  source [file join [file dirname [info script]] vt_assign.tcl]
}

set timing $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_worst_slack -max -digits 1                     >  $timing
report_tns -digits 1                                   >> $timing
report_worst_slack -min -digits 1                     >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing

write_def $::env(RESULTS_DIR)/5_1_grt.def
