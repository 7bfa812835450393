# ===========================================================================
# extract.tcl : parasitics of the routed block for the views
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set def      $::env(DEF_FILE)
set spef     $::env(SPEF_FILE)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def

# ---------------------------------------------------------------------------
# Via resistance
# ---------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance. The kit's RC
# settings give it per cut in kilohms, and the extractor reads it in ohms
# from the cut layer itself.
set tech [ord::get_db_tech]
set vias 0
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "extract: $vias cut layers with resistance, [file tail $spef] written"
