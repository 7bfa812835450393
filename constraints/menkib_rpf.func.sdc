# ===========================================================================
# menkib_rpf.func.sdc : functional-mode timing constraints
# ===========================================================================

source [file join [file dirname [info script]] menkib_rpf.grades.tcl]

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

create_clock -name clk -period [grade_value period] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Control clock
# ---------------------------------------------------------------------------

# ctl_clk is made inside the block by the divider's clock gate, so it is
# declared on that gate's output. It rises on every second clk edge and
# falls with clk, as the gate passes one whole clk pulse.
set divider_gate {}
foreach cell [get_cells -hierarchical -filter {ref_name =~ ICG*} *] {
  if {[string match *u_divider* [get_full_name $cell]]} {
    lappend divider_gate $cell
  }
}
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter {direction == output}]
set_clock_uncertainty -setup 35 [get_clocks ctl_clk]
set_clock_uncertainty -hold  8  [get_clocks ctl_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The layout flow sets SCAN_ENABLE_FREE, so that shift paths are timed at
# the core clock and get hold repair there.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Scan shift is off in functional mode, and the gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] menkib_rpf.common.sdc]

# ---------------------------------------------------------------------------
# Port budgets by interface
# ---------------------------------------------------------------------------

set core_clock    [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# Fetch lookup and BTB miss, north edge
set_port_budget $core_clock [grade_value lookup] lkp_*
set_port_budget $core_clock [grade_value miss]   miss_*

# L2 request and fill, south edge
set_port_budget $core_clock [grade_value l2] l2_*

# Control port and its phase, west edge
set_port_budget $control_clock [grade_value control] axi_*
set_port_budget $core_clock    [grade_value other]   ctl_phase

# Scan, west edge
set_port_budget $core_clock [grade_value other] scan_*

# Core reset, north edge
set_port_budget $core_clock [grade_value other] rst_n
