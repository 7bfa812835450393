# ===========================================================================
# eco_final.tcl : refill, checks and the final files of the ECO
# ===========================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

# A metal-only edit keeps every filler and decap cell where it is, since
# both are base layers
if {!([info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY))} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# The netlist leaves out fill and taps, whose masters have no signal pin
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}

set results $::env(ECO_RESULTS)
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v -remove_cells $physical_only
write_sdc     $results/6_final.sdc

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
set timing $::env(ECO_TIMING_REPORT)
report_worst_slack -max -digits 1 >  $timing
report_tns -max -digits 1         >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1         >> $timing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min_max -group_path_count 5 -format end >> $timing
}
set eco_outputs [get_pins -of_objects [get_cells $::env(ECO_CELLS)] -filter "direction == output"]
report_checks -through $eco_outputs -path_delay max -digits 1 >> $timing
report_checks -through $eco_outputs -path_delay min -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
