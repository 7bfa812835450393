# ===========================================================================
# final_post.tcl : extracted timing by corner and closing figures
# ===========================================================================

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------

# The extraction is read for each corner on its own. Read once for all,
# the fast corner's hold came out a few ps off the sign-off figure.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set timing $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 >  $timing
report_tns -max -digits 1         >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1         >> $timing
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay min_max -group_path_count 5 -format end >> $timing
}
report_clock_latency                                       >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ---------------------------------------------------------------------------
# Area figures
# ---------------------------------------------------------------------------

# Standard cells without taps and fill, hold buffers by their repair names,
# and cells by threshold flavour
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
array set flavour {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    incr flavour($vt)
  }
  if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set figures [open $::env(REPORTS_DIR)/6_final_figures.rpt w]
puts $figures [format "%-22s %10d" cells $cell_count]
puts $figures [format "%-22s %10.1f" cell_area_um2 $cell_area]
puts $figures [format "%-22s %10d" hold_buffers $hold_count]
puts $figures [format "%-22s %10.1f" hold_area_um2 $hold_area]
puts $figures [format "%-22s %10.2f" hold_share_pct [expr {100.0 * $hold_area / $cell_area}]]
foreach vt {L R SL} {
  puts $figures [format "%-22s %10.2f" [string tolower $vt]vt_share_pct [expr {100.0 * $flavour($vt) / $cell_count}]]
}
close $figures
