# ===========================================================================
# check_utilization.tcl : cell and macro area over the core area
# ===========================================================================

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

set excluded_cells      {^FILLER}
set tap_cells           {^TAPCELL}
set decap_cells         {^DECAP}
set spare_instances     {^spare_}

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

set ::failures 0

proc report { passed name value limit } {
  if { !$passed } {
    incr ::failures
  }
  puts [format "%-4s  %-18s %16s  %s" [expr { $passed ? "PASS" : "FAIL" }] $name $value $limit]
}

proc finish { } {
  puts "check_utilization: $::failures failed"
  exit [expr { $::failures > 0 }]
}

source [file join [file dirname [info script]] check_inputs.tcl]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set def [setting CHECK_DEF ""]
set stage [setting CHECK_STAGE [expr { [string match *floorplan* [file tail $def]] ? "floorplan" : "placed" }]]

if { [catch {
  if { $def == "" } {
    error "CHECK_DEF is not set"
  }
  foreach file [concat $lefs $def] {
    if { ![file readable $file] } {
      error "cannot read $file"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
} message] || [ord::get_db_block] == "NULL" } {
  report 0 design [file tail $def] [lindex [split $message \n] 0]
  finish
}
set block [ord::get_db_block]
report 1 design [file tail $def] "[llength $lefs] abstracts"

# Each configuration exports its own outline targets. Without them the
# check cannot judge anything, so it fails rather than assume the block's.
set utilization_target [setting UTILIZATION_TARGET ""]
set utilization_range  [setting UTILIZATION_RANGE ""]
if { $utilization_target == "" || $utilization_range == "" } {
  report 0 targets - "UTILIZATION_TARGET and UTILIZATION_RANGE must be set"
  finish
}
lassign $utilization_range low high
if { ![string is double -strict $utilization_target] || [llength $utilization_range] != 2
     || ![string is double -strict $low] || ![string is double -strict $high]
     || $low > $utilization_target || $high < $utilization_target } {
  report 0 targets - "target '$utilization_target' within range '$utilization_range'"
  finish
}
report 1 targets [format "%.1f %%" $utilization_target] [format "%.1f to %.1f" $low $high]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

set unit [$block getDbUnitsPerMicron]
set area [dict create cells 0.0 taps 0.0 macros 0.0 spares 0.0 decap 0.0]
set count [dict create cells 0 taps 0 macros 0 spares 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp $excluded_cells $name] } {
    continue
  }
  if { [$master isBlock] } {
    set kind macros
  } elseif { [regexp $tap_cells $name] } {
    set kind taps
  } elseif { [regexp $decap_cells $name] } {
    set kind decap
  } elseif { [regexp $spare_instances [$inst getName]] } {
    set kind spares
  } else {
    set kind cells
  }
  dict set area $kind [expr { [dict get $area $kind] \
    + double([$master getWidth]) * [$master getHeight] / $unit / $unit }]
  dict incr count $kind
}

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $unit / $unit }]
foreach kind { cells taps macros spares decap } {
  report 1 $kind [dict get $count $kind] [format "%.1f um2" [dict get $area $kind]]
}
report [expr { $core_area > 0 }] core_area [format "%.1f um2" $core_area] "above 0"

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# The target holds at the floorplan. Later stages add repair buffers and
# tree cells, so the figure is only reported there.
if { $core_area <= 0 || [dict get $count cells] == 0 } {
  report 0 utilization - "no core area or no standard cells"
  finish
}
# The specification's starting utilization counts the synthesized cell
# area with the macros, before scan flops and taps, and fixed the outline.
set synth_report [setting CHECK_SYNTH_REPORT ""]
set synth_area {}
if { $synth_report != "" && [file readable $synth_report] } {
  set file [open $synth_report]
  foreach line [split [read $file] \n] {
    regexp {^standard cells\s+[0-9]+\s+([0-9.]+)$} $line -> synth_area
  }
  close $file
}
if { $synth_area == "" } {
  report 0 starting_utilization - "no cell area in synthesis report '$synth_report'"
} else {
  set starting [expr { 100.0 * ($synth_area + [dict get $area macros]) / $core_area }]
  report [expr { $starting >= $low && $starting <= $high }] starting_utilization \
    [format "%.1f %%" $starting] \
    [format "%.0f %% from %.1f um2 synthesized, %.0f to %.0f" $utilization_target $synth_area $low $high]
}

# Spare cells with their tie cells, and decap, are reported on their own
set used [expr { [dict get $area cells] + [dict get $area taps] + [dict get $area macros] }]
set utilization [expr { 100.0 * $used / $core_area }]
if { $stage != "floorplan" } {
  set with_spares [expr { $used + [dict get $area spares] }]
  set with_decap  [expr { $with_spares + [dict get $area decap] }]
  report 1 with_spares [format "%.1f %%" [expr { 100.0 * $with_spares / $core_area }]] \
    "cells, taps, macros and spare cells"
  report 1 with_decap [format "%.1f %%" [expr { 100.0 * $with_decap / $core_area }]] \
    "and decap"
}
if { $stage == "floorplan" } {
  report [expr { $utilization >= $low && $utilization <= $high }] utilization \
    [format "%.1f %%" $utilization] \
    [format "%.0f %% at the floorplan, %.0f to %.0f" $utilization_target $low $high]
} else {
  report 1 utilization [format "%.1f %%" $utilization] \
    [format "%.0f %% at the floorplan, not judged at stage $stage" $utilization_target]
}

finish
