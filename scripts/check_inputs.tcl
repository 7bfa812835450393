# ===========================================================================
# check_inputs.tcl : settings and kit views for the own checks
# ===========================================================================

# A setting is an environment variable, or its default where unset or empty
proc setting { name default } {
  expr { [info exists ::env($name)] && $::env($name) != "" ? $::env($name) : $default }
}

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]

set lefs [setting CHECK_LEFS [concat \
  [file join $platform lef asap7_tech_1x_201209.lef] \
  [lsort [glob -nocomplain [file join $platform lef asap7sc7p5t_28_*_1x_*.lef]]] \
  [file join $platform lef fakeram_256x64.lef] \
  [file join $platform lef fakeregfile_64x64.lef]]]

# One corner's Liberty of every threshold flavour is read, so that a cell
# of any flavour that repair may have used is known.
set corner [setting CHECK_CORNER SS]
set libs [setting CHECK_LIBS [concat \
  [lsort [glob -nocomplain [file join $platform lib NLDM *_{RVT,LVT,SLVT}_${corner}_nldm_*]]] \
  [file join $platform lib NLDM fakeram_256x64.lib] \
  [file join $platform lib NLDM fakeregfile_64x64.lib]]]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Reads a DEF or a netlist with the kit views, and raises an error naming
# the first input that is missing or cannot be read.
proc read_checked_design { lefs libs def netlist top } {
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
}
