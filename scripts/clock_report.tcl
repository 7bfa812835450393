# ===========================================================================
# clock_report.tcl : clock insertion delay and skew by sink group
# ===========================================================================

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set core_latency_max     350.0
set control_latency_max  420.0
set skew_max             80.0
set bank_count           4
set bank_macros          4
set buffer_macros        4
set control_instances    {^u_ctl_regs[./]}

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

set ::failures 0

proc report { passed group figure value limit } {
  if { !$passed } {
    incr ::failures
  }
  puts [format "%-4s  %-16s %-14s %12s  %s" [expr { $passed ? "PASS" : "FAIL" }] \
    $group $figure $value $limit]
}

proc finish { } {
  puts "clock_report: $::failures failed"
  exit [expr { $::failures > 0 }]
}

source [file join [file dirname [info script]] check_inputs.tcl]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set root [file dirname [file dirname [file normalize [info script]]]]
set def     [setting CHECK_DEF ""]
set netlist [setting CHECK_NETLIST ""]
set spef    [setting CHECK_SPEF ""]
set sdc     [setting CHECK_SDC [file join $root [setting FUNC_SDC constraints/menkib_rpf.func.sdc]]]
set top     [setting CHECK_TOP menkib_rpf]

if { [catch {
  read_checked_design $lefs $libs $def $netlist $top
} message] } {
  report 0 inputs design [file tail "$def$netlist"] [lindex [split $message \n] 0]
  finish
}
report 1 inputs design [file tail "$def$netlist"] "[llength $libs] libraries"

# Wires are estimated from placement unless extracted parasitics are given,
# and a netlist without either is timed with ideal wires. Parasitics come
# before the constraints, because the constraints time the design as they
# are read and estimated wires added after that were seen to be dropped.
if { [catch {
  if { $spef != "" } {
    read_spef $spef
    set parasitics [file tail $spef]
  } elseif { $def != "" } {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    set parasitics placement
  } else {
    set parasitics none
  }
} message] } {
  report 0 inputs parasitics [file tail $spef] [lindex [split $message \n] 0]
  finish
}
report 1 inputs parasitics $parasitics "corner $corner"

if { [catch { read_sdc $sdc } message] } {
  report 0 inputs constraints [file tail $sdc] [lindex [split $message \n] 0]
  finish
}
report [expr { [llength [all_clocks]] > 0 }] inputs constraints [file tail $sdc] \
  "[llength [all_clocks]] clocks"

# Arrivals are read as pin properties, which do not bring the timing graph
# up to date themselves.
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Names are matched with and without the escapes of a flat netlist
proc plain { name } {
  string map { \\ "" } $name
}

set groups [dict create core_flops {} control_flops {} region_buffers {}]
for { set bank 0 } { $bank < $bank_count } { incr bank } {
  dict set groups bank$bank {}
}
set macros [dict create region_buffers {}]
set strays {}

foreach cell [get_cells -hierarchical -quiet -filter {ref_name =~ fakeram_256x64} *] {
  set name [plain [get_full_name $cell]]
  if { [regexp {g_bank\[([0-9]+)\]} $name -> bank] && $bank < $bank_count } {
    dict lappend groups bank$bank [get_pins -of_objects $cell -filter {lib_pin_name == clk}]
    dict lappend macros bank$bank $name
  } else {
    lappend strays $name
  }
}
foreach cell [get_cells -hierarchical -quiet -filter {ref_name =~ fakeregfile_64x64} *] {
  foreach pin [get_pins -of_objects $cell -filter {lib_pin_name =~ ?clk}] {
    dict lappend groups region_buffers $pin
  }
  dict lappend macros region_buffers [plain [get_full_name $cell]]
}

# The macros' Liberty describes their memories as registers, so they are
# taken out of the register list by name. A spare flop joins the control
# flops when it hangs on ctl_clk.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match fake* [get_property $cell ref_name]] } {
    continue
  }
  set name [plain [get_full_name $cell]]
  set spare_on_control [expr { [string match spare_* $name]
    && [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] ctl_clk] >= 0 }]
  if { [regexp $control_instances $name] || $spare_on_control } {
    dict lappend groups control_flops $pin
  } else {
    dict lappend groups core_flops $pin
  }
}

# ---------------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------------

# Latency is the late arrival of the rising clock edge at the pin, from the
# clk port and through the divider's gate for ctl_clk, in picoseconds. The
# early arrival is kept too, because port budgets at the level above count
# from the early and late mean.
set scale [expr { [sta::unit_scale time] / 1e-12 }]

array set latency {}
array set early {}
array set wrong_clock {}
dict for { group pins } $groups {
  set values {}
  set early_values {}
  set unclocked {}
  set wrong_clock($group) {}
  set want [expr { $group == "control_flops" ? "ctl_clk" : "clk" }]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend values [expr { $arrival * $scale }]
    lappend early_values [expr { [get_property $pin arrival_min_rise] * $scale }]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [lsearch -exact $clocks $want] < 0 } {
      lappend wrong_clock($group) "[get_full_name $pin] ($clocks)"
    }
  }
  set latency($group) $values
  set early($group) $early_values
  if { [llength $unclocked] > 0 } {
    report 0 $group unclocked [llength $unclocked] [lrange $unclocked 0 2]
  }
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

proc spread { values } {
  list [tcl::mathfunc::min {*}$values] \
    [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [tcl::mathfunc::max {*}$values]
}

proc report_skew { group values } {
  if { [llength $values] == 0 } {
    report 0 $group skew - "no clocked sinks"
    return
  }
  lassign [spread $values] low mean high
  report [expr { $high - $low <= $::skew_max }] $group skew \
    [format "%.1f ps" [expr { $high - $low }]] [format "at most %.0f ps" $::skew_max]
}

foreach group [dict keys $groups] {
  set count [llength [dict get $groups $group]]
  if { [string match bank* $group] } {
    set names [expr { [dict exists $macros $group] ? [dict get $macros $group] : {} }]
    report [expr { [llength $names] == $bank_macros }] $group macros [llength $names] \
      "exactly $bank_macros fakeram_256x64"
  } elseif { $group == "region_buffers" } {
    set names [dict get $macros region_buffers]
    report [expr { [llength $names] == $buffer_macros && $count == 2 * $buffer_macros }] \
      $group macros [llength $names] "exactly $buffer_macros fakeregfile_64x64, wclk and rclk"
  } else {
    report [expr { $count > 0 }] $group sinks $count "at least 1"
  }

  set cap [expr { $group == "control_flops" ? $control_latency_max : $core_latency_max }]
  if { [llength $latency($group)] == 0 } {
    report 0 $group latency_max - "no clocked sinks"
  } else {
    foreach figure { latency_min latency_mean latency_max } value [spread $latency($group)] {
      report [expr { $value <= $cap }] $group $figure [format "%.1f ps" $value] \
        [format "at most %.0f ps" $cap]
    }
  }
  if { [llength $early($group)] > 0 } {
    lassign [spread $early($group)] low mean high
    report 1 $group early_mean [format "%.1f ps" $mean] "early arrival"
  }
  report_skew $group $latency($group)

  if { [llength $wrong_clock($group)] > 0 } {
    report 0 $group clock [llength $wrong_clock($group)] \
      "sinks without their clock [lrange $wrong_clock($group) 0 1]"
  }
}
if { [llength $strays] > 0 } {
  report 0 tier macros [llength $strays] "outside every bank [lrange $strays 0 2]"
}

# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------

# The core flops and every macro clock pin share the clk domain's skew band
set domain_latency {}
foreach group [dict keys $groups] {
  if { $group != "control_flops" } {
    lappend domain_latency {*}$latency($group)
  }
}
report_skew clk_domain $domain_latency
report_skew ctl_clk_domain $latency(control_flops)

finish
