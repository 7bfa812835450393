# ===========================================================================
# detail_place_post.tcl : placement checks, timing and DEF
# ===========================================================================

source [file join [file dirname [info script]] checks.tcl]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set faults [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement.rpt]
if {$faults ne "" && $faults != 0} {
  utl::error FLW 951 "$faults placement faults, see 3_placement.rpt."
}
check_macros
global_connect
check_supplies
check_constraints

# ---------------------------------------------------------------------------
# Placed timing
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1          >  $timing
report_tns -digits 1                        >> $timing
report_worst_slack -min -digits 1          >> $timing
report_checks -path_delay max -group_path_count 30 -format end >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing

write_def $::env(RESULTS_DIR)/3_place.def
