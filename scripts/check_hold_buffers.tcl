# ===========================================================================
# check_hold_buffers.tcl : hold buffer area against standard-cell area
# ===========================================================================

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set hold_share_max   10.0
set standard_cells   {*_ASAP7_75t_*}
set physical_cells   {^(TAPCELL|FILLER|DECAP)}
set delay_cells      {^HB[0-9]}
set repair_instances {(^|[./])hold[0-9]+$}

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
  puts "check_hold_buffers: $::failures failed"
  exit [expr { $::failures > 0 }]
}

source [file join [file dirname [info script]] check_inputs.tcl]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Areas come from the Liberty views, which hold the same figure as the
# abstracts for every ASAP7 cell, so a DEF and a netlist give one result.
set def     [setting CHECK_DEF ""]
set netlist [setting CHECK_NETLIST ""]
set top     [setting CHECK_TOP menkib_rpf]

if { [catch {
  read_checked_design $lefs $libs $def $netlist $top
} message] } {
  report 0 design [file tail "$def$netlist"] [lindex [split $message \n] 0]
  finish
}
report 1 design [file tail "$def$netlist"] "[llength $libs] libraries"

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set total 0.0
set hold 0.0
set count 0
set hold_count 0
set unknown {}
array set area {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if { ![string match $standard_cells $master] || [regexp $physical_cells $master] } {
    continue
  }
  if { ![info exists area($master)] } {
    set library_cell [get_property $cell liberty_cell]
    set area($master) [expr { $library_cell == "" ? "" : [get_property $library_cell area] }]
  }
  if { ![string is double -strict $area($master)] || $area($master) <= 0 } {
    lappend unknown $master
    continue
  }
  set total [expr { $total + $area($master) }]
  incr count
  set name [string map { \\ "" } [get_full_name $cell]]
  if { [regexp $delay_cells $master] || [regexp $repair_instances $name] } {
    set hold [expr { $hold + $area($master) }]
    incr hold_count
  }
}

# ---------------------------------------------------------------------------
# Share
# ---------------------------------------------------------------------------

set unknown [lsort -unique $unknown]
report [expr { [llength $unknown] == 0 }] unknown_area [llength $unknown] \
  [string trim "masters without a Liberty area, none allowed [lrange $unknown 0 3]"]
report [expr { $count > 0 }] standard_cells $count [format "%.2f um2, at least 1 cell" $total]
report 1 hold_buffers $hold_count [format "%.2f um2" $hold]
if { $total > 0 } {
  set share [expr { 100.0 * $hold / $total }]
  report [expr { $share < $hold_share_max }] hold_share [format "%.2f %%" $share] \
    [format "under %.0f %% of standard-cell area" $hold_share_max]
} else {
  report 0 hold_share - "no standard-cell area"
}

finish
