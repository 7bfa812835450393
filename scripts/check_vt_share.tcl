# ===========================================================================
# check_vt_share.tcl : share of SLVT cells among standard cells
# ===========================================================================

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set slvt_share_max   35.0
set standard_cells   {*_ASAP7_75t_*}
set physical_cells   {^(TAPCELL|FILLER|DECAP)}
set slvt_cells       {*_ASAP7_75t_SL}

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
  puts "check_vt_share: $::failures failed"
  exit [expr { $::failures > 0 }]
}

source [file join [file dirname [info script]] check_inputs.tcl]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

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

set count 0
set slvt 0
set flavours [dict create]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if { ![string match $standard_cells $master] || [regexp $physical_cells $master] } {
    continue
  }
  incr count
  if { [string match $slvt_cells $master] } {
    incr slvt
  }
  dict incr flavours [lindex [split $master _] end]
}

# ---------------------------------------------------------------------------
# Share
# ---------------------------------------------------------------------------

report [expr { $count > 0 }] standard_cells $count "at least 1"
foreach flavour [lsort [dict keys $flavours]] {
  set cells [dict get $flavours $flavour]
  report 1 cells_$flavour $cells [format "%.1f %% of standard cells" [expr { 100.0 * $cells / $count }]]
}
if { $count > 0 } {
  set share [expr { 100.0 * $slvt / $count }]
  report [expr { $share <= $slvt_share_max }] slvt_share [format "%.2f %%" $share] \
    [format "at most %.0f %% of standard cells" $slvt_share_max]
} else {
  report 0 slvt_share - "no standard cells"
}

finish
