# ===========================================================================
# menkib_rpf.harness.sdc : the block's views in a one-level chip harness
# ===========================================================================

source [file join [file dirname [info script]] menkib_rpf.grades.tcl]
set period [grade_value period]

# The chip's registers on either side of a port sit at the common root
# latency. Its value is free, because every figure below follows it.
set chip_latency 400

# The block's mean insertion delay to its registers, early and late, comes
# from the clock report view of the corner.
set core_early    [dict get $::core_insertion early_mean]
set core_late     [dict get $::core_insertion latency_mean]
set control_early [dict get $::control_insertion early_mean]
set control_late  [dict get $::control_insertion latency_mean]

# ---------------------------------------------------------------------------
# Clock at the block's pin
# ---------------------------------------------------------------------------

# The chip's tree reaches the clk pin at the common latency less the block's
# mean insertion delay, so that the block's registers sit at the common
# latency too.
set pin_latency [expr { $chip_latency - ($core_early + $core_late) / 2.0 }]

create_clock -name clk -period $period [get_ports clk]
set_clock_latency -source $pin_latency [get_clocks clk]

# The control registers run on every second clk edge. The model relates
# their arcs to the clk pin, so a clock of those edges is declared on the
# same port too, and each port group below is timed against its own clock
# only. A clock generated on the block's pin was seen to stop clk there.
create_clock -name ctl_clk -period [expr {2 * $period}] -waveform [list 0 [expr {$period / 2.0}]] \
  -add [get_ports clk]
set_clock_latency -source $pin_latency [get_clocks ctl_clk]

set_propagated_clock [get_clocks {clk ctl_clk}]
set_clock_uncertainty -setup 35 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ctl_clk}]

# ---------------------------------------------------------------------------
# Chip registers outside the block
# ---------------------------------------------------------------------------

# A chip register at the common latency carries the spread between early
# and late arrival that the block's own registers have, so that the budget
# counts from the same edge at both ends of every check.
create_clock -name chip_clk -period $period
set_clock_latency -source -early [expr { $pin_latency + $core_early }] [get_clocks chip_clk]
set_clock_latency -source -late  [expr { $pin_latency + $core_late }]  [get_clocks chip_clk]

create_clock -name chip_ctl_clk -period [expr {2 * $period}] \
  -waveform [list 0 [expr {$period / 2.0}]]
set_clock_latency -source -early [expr { $pin_latency + $control_early }] [get_clocks chip_ctl_clk]
set_clock_latency -source -late  [expr { $pin_latency + $control_late }]  [get_clocks chip_ctl_clk]

set_clock_uncertainty -setup 35 [get_clocks {chip_clk chip_ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {chip_clk chip_ctl_clk}]

# The control port talks only to the control registers, and every other
# port only to the core registers.
set_false_path -from [get_clocks chip_clk]     -to [get_clocks ctl_clk]
set_false_path -from [get_clocks ctl_clk]      -to [get_clocks chip_clk]
set_false_path -from [get_clocks chip_ctl_clk] -to [get_clocks clk]
set_false_path -from [get_clocks clk]          -to [get_clocks chip_ctl_clk]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set data_inputs [get_ports -filter {direction == input} [list *]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

proc set_chip_budget {clock budget ports} {
  set inputs  [get_ports -quiet -filter {direction == input} $ports]
  set outputs [get_ports -quiet -filter {direction == output} $ports]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max $budget $inputs
    set_input_delay -clock $clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0 $outputs
  }
}

set_chip_budget chip_clk     [grade_value lookup]  lkp_*
set_chip_budget chip_clk     [grade_value miss]    miss_*
set_chip_budget chip_clk     [grade_value l2]      l2_*
set_chip_budget chip_ctl_clk [grade_value control] axi_*
set_chip_budget chip_clk     [grade_value other]   ctl_phase
set_chip_budget chip_clk     [grade_value other]   scan_*
set_chip_budget chip_clk     [grade_value other]   rst_n

# Functional mode
set_case_analysis 0 [get_ports scan_en]
