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

proc setting { name default } {
  expr { [info exists ::env($name)] && $::env($name) != "" ? $::env($name) : $default }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set lefs [setting CHECK_LEFS [concat \
  [file join $platform lef asap7_tech_1x_201209.lef] \
  [lsort [glob -nocomplain [file join $platform lef asap7sc7p5t_28_*_1x_*.lef]]] \
  [file join $platform lef fakeram_256x64.lef] \
  [file join $platform lef fakeregfile_64x64.lef]]]
set libs [setting CHECK_LIBS [concat \
  [lsort [glob -nocomplain [file join $platform lib NLDM *_{RVT,LVT,SLVT}_SS_nldm_*]]] \
  [file join $platform lib NLDM fakeram_256x64.lib] \
  [file join $platform lib NLDM fakeregfile_64x64.lib]]]
set def     [setting CHECK_DEF ""]
set netlist [setting CHECK_NETLIST ""]
set top     [setting CHECK_TOP menkib_rpf]

if { [catch {
  if { $def == "" && $netlist == "" } {
    error "neither CHECK_DEF nor CHECK_NETLIST is set"
  }
  foreach file [concat $lefs $libs $def $netlist] {
    if { ![file readable $file] } {
      error "cannot read $file"
    }
  }
  if { [info commands read_lef] != "" } {
    foreach lef $lefs {
      read_lef $lef
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  if { $def != "" } {
    read_def $def
  } else {
    read_verilog $netlist
    link_design $top
  }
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
