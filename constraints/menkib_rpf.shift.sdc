# ===========================================================================
# menkib_rpf.shift.sdc : scan-shift timing constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Shift clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift holds scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] menkib_rpf.common.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_port_budget $core_clock 4000 [get_ports -filter {name != clk} *]
