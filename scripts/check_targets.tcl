# ===========================================================================
# check_targets.tcl : placed design against floorplan and scan targets
# ===========================================================================

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set die_ratio          1.6
set die_ratio_margin   0.02
set macro_orients      { R0 MY }
set keepout_min_um     0.5
set top_signal_layer   M7
set chain_count        16
set chain_spread       0.01
set control_gate       "*u_divider*"

set pin_sides {
  lkp_*      north
  miss_*     north
  clk        north
  rst_n      north
  l2_*       south
  axi_*      west
  ctl_phase  west
  scan_*     west
}

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

set ::failures 0

proc report { name passed text } {
  if { !$passed } {
    incr ::failures
  }
  puts [format "%-4s  %-20s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $text]
}

proc finish { } {
  puts "check_targets: $::failures failed"
  exit [expr { $::failures > 0 }]
}

proc um { block value } {
  expr { double($value) / [$block getDbUnitsPerMicron] }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The flow's settings are read through the flow's own makefile, so that
# platform defaults and the design's overrides resolve as they do in a run.
set root   [file dirname [file dirname [file normalize [info script]]]]
set config [expr { [info exists ::env(CHECK_CONFIG)]
  ? [file normalize $::env(CHECK_CONFIG)] : [file join $root flow config.mk] }]
set names { MAX_ROUTING_LAYER MIN_ROUTING_LAYER TECH_LEF SC_LEF ADDITIONAL_LEFS }
if { [catch {
  set printed [exec env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$config {*}[lmap name $names { string cat print- $name }] 2>@1]
} message] } {
  report settings 0 "cannot read $config: [lindex [split $message \n] 0]"
  finish
}
set settings [dict create]
foreach line [split $printed "\n"] {
  if { [regexp {^([A-Z_]+): ?(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
report settings 1 $config

# The utilization range comes from the configuration's own exports. The
# starting figure is judged at the floorplan by check_utilization.tcl.
# Placement adds scan, repair and hold cells, so a placed design is held
# to the range's floor and the configuration's placed ceiling instead.
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed" }]
set required [expr { $stage == "floorplan" ? "UTILIZATION_RANGE" : "UTILIZATION_RANGE UTILIZATION_PLACED_MAX" }]
foreach name $required {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    report targets 0 "$name is not set, so the utilization cannot be judged"
    finish
  }
}
lassign $::env(UTILIZATION_RANGE) low high
if { $stage != "floorplan" } {
  set high $::env(UTILIZATION_PLACED_MAX)
}
if { [llength $::env(UTILIZATION_RANGE)] != 2 || ![string is double -strict $low]
     || ![string is double -strict $high] || $low >= $high } {
  report targets 0 "UTILIZATION_RANGE '$::env(UTILIZATION_RANGE)' with ceiling '$high' is no range"
  finish
}
set utilization_range [list $low $high]
report targets 1 [format "utilization %.1f to %.1f at stage %s" $low $high $stage]

if { [info exists ::env(CHECK_ODB)] } {
  set design $::env(CHECK_ODB)
  set loaded [catch { read_db $design } message]
} else {
  set design [expr { [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF)
    : [file join $root build flow results asap7 menkib_rpf base 3_place.def] }]
  set loaded [catch {
    foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
                   [dict get $settings ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_def $design
  } message]
}
if { $loaded != 0 || [ord::get_db_block] == "NULL" } {
  report design 0 "cannot read '$design': [lindex [split $message \n] 0]"
  finish
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
report design 1 $design

set die  [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] != "CORE_SPACER" } {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr { $used + [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
}
set core_area [expr { [um $block [$core dx]] * [um $block [$core dy]] }]
if { $core_area > 0 } {
  set utilization [expr { 100.0 * $used / $core_area }]
  lassign $utilization_range low high
  report utilization [expr { $utilization >= $low && $utilization <= $high }] \
    [format "%.1f %% of %.0f um2 (%.0f to %.0f)" $utilization $core_area $low $high]
} else {
  report utilization 0 "the design has no core area"
}

if { [$die dy] > 0 } {
  set ratio [expr { double([$die dx]) / [$die dy] }]
  report die_ratio [expr { abs($ratio / $die_ratio - 1.0) <= $die_ratio_margin }] \
    [format "%.3f for %.2f x %.2f um (%.2f within %.0f %%)" $ratio \
      [um $block [$die dx]] [um $block [$die dy]] $die_ratio [expr { 100 * $die_ratio_margin }]]
} else {
  report die_ratio 0 "the design has no die area"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set wrong_orient {}
set off_grid {}
set unplaced {}
foreach inst $macros {
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    lappend unplaced $name
    continue
  }
  if { [lsearch -exact $macro_orients [$inst getOrient]] < 0 } {
    lappend wrong_orient "$name [$inst getOrient]"
  }
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $edge % $grid != 0 } {
      lappend off_grid $name
      break
    }
  }
}
report macro_placement [expr { [llength $macros] > 0 && [llength $unplaced] == 0 }] \
  "[llength $macros] macros, [llength $unplaced] unplaced [lrange $unplaced 0 3]"
report macro_orient [expr { [llength $wrong_orient] == 0 }] \
  "[llength $wrong_orient] not N or MY [lrange $wrong_orient 0 3]"
report macro_grid [expr { [llength $off_grid] == 0 }] \
  "[llength $off_grid] off the [um $block $grid] um grid [lrange $off_grid 0 3]"

# Keep-outs. On every side that faces rows, the nearest row site not under
# a hard placement blockage or the macro's own halo must lie at least the
# minimum away. A side against the core edge or another macro faces no row.
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend blockages [$blockage getBBox]
  }
}

proc blocked { blockages x y } {
  foreach box $blockages {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return $box
    }
  }
  return ""
}

set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}

set keepout_min [expr { round($keepout_min_um * [$block getDbUnitsPerMicron]) }]
set thin {}
set smallest ""
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set halo [$inst getHalo]
  foreach side { west east south north } {
    set gap ""
    foreach row $rows {
      lassign [list [$row xMin] [$row yMin] [$row xMax] [$row yMax]] rx0 ry0 rx1 ry1
      switch $side {
        west  { if { $ry1 <= $y0 || $ry0 >= $y1 || $rx0 >= $x1 } continue
                set x [expr { min($rx1, $x0) - 1 }]
                set y [expr { ($ry0 + $ry1) / 2 }]
                while { [set cover [blocked $blockages $x $y]] != "" } {
                  set x [expr { [$cover xMin] - 1 }]
                }
                if { $x < $rx0 } continue
                set distance [expr { $x0 - $x - 1 }] }
        east  { if { $ry1 <= $y0 || $ry0 >= $y1 || $rx1 <= $x0 } continue
                set x [expr { max($rx0, $x1) }]
                set y [expr { ($ry0 + $ry1) / 2 }]
                while { [set cover [blocked $blockages $x $y]] != "" } {
                  set x [$cover xMax]
                }
                if { $x >= $rx1 } continue
                set distance [expr { $x - $x1 }] }
        south { if { $rx1 <= $x0 || $rx0 >= $x1 || $ry0 >= $y1 } continue
                set distance [expr { $y0 - $ry1 }] }
        north { if { $rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 } continue
                set distance [expr { $ry0 - $y1 }] }
      }
      if { $distance < 0 } {
        set distance 0
      }
      if { $gap == "" || $distance < $gap } {
        set gap $distance
      }
    }
    if { $gap == "" } {
      continue
    }
    if { $halo != "NULL" } {
      set extra [dict get [list west [$halo xMin] south [$halo yMin] \
        east [$halo xMax] north [$halo yMax]] $side]
      set gap [expr { max($gap, $extra) }]
    }
    if { $smallest == "" || $gap < $smallest } {
      set smallest $gap
    }
    if { $gap < $keepout_min } {
      lappend thin "[$inst getName] $side [format %.2f [um $block $gap]]"
    }
  }
}
report macro_keepout [expr { [llength $macros] > 0 && [llength $thin] == 0 }] \
  [format "smallest %s um (%.1f), %d sides short %s" \
    [expr { $smallest == "" ? "-" : [format %.2f [um $block $smallest]] }] \
    $keepout_min_um [llength $thin] [lrange $thin 0 3]]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set misplaced {}
set counted [dict create north 0 south 0 west 0 east 0]
foreach port [$block getBTerms] {
  if { [$port getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$port getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  if { [llength [$port getBPins]] == 0 || [$port getFirstPinPlacementStatus] == "NONE" } {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$port getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set edges [list \
    [list west  [expr { $x - [$die xMin] }]] \
    [list east  [expr { [$die xMax] - $x }]] \
    [list south [expr { $y - [$die yMin] }]] \
    [list north [expr { [$die yMax] - $y }]]]
  set side [lindex [lsort -integer -index 1 $edges] 0 0]
  dict incr counted $side
  if { $side != $expected } {
    lappend misplaced "$name $side"
  }
}
report pin_sides [expr { [llength $misplaced] == 0 }] \
  "north [dict get $counted north], south [dict get $counted south],\
   west [dict get $counted west], east [dict get $counted east];\
   [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set top [$tech findLayer $top_signal_layer]
set setting [dict get $settings MAX_ROUTING_LAYER]
set high_pins {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in { POWER GROUND } } {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel] } {
        lappend high_pins "[$port getName] [$layer getName]"
      }
    }
  }
}
report routing_layer [expr { $setting == $top_signal_layer }] \
  "MAX_ROUTING_LAYER $setting ($top_signal_layer)"
report pin_layers [expr { [llength $high_pins] == 0 }] \
  "[llength $high_pins] pins above $top_signal_layer [lrange $high_pins 0 3]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Source of a clock or enable pin, through buffers and inverters: the port
# name, and the clock gates passed on the way.
proc source_of { net } {
  set gates {}
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      foreach port [$net getBTerms] {
        if { [$port getIoType] == "INPUT" } {
          return [list [$port getName] $gates]
        }
      }
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
  }
  list "" $gates
}

# Scan loads reached from a net through buffers: SI pins, lockup latch D
# pins and scan outputs.
proc scan_loads { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if { $pin == "SI" || ($pin == "D" && [string match DLL* [[$inst getMaster] getName]]) } {
        lappend found $term
      } elseif { [is_buffer $inst] } {
        set next [[$inst getFirstOutput] getNet]
        if { $next != "NULL" } {
          lappend queue $next
        }
      }
    }
    foreach port [$net getBTerms] {
      if { [string match scan_out* [$port getName]] } {
        lappend found $port
      }
    }
  }
  return $found
}

# Spare flops stay out of the chains, with D, SE and SI tied low, and are
# judged on their own below
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if { [regexp {^SDF} $cell] && [string match spare_* [$inst getName]] } {
    lappend spare_flops $inst
  } elseif { [regexp {^SDF} $cell] } {
    lappend scan_flops $inst
  } elseif { [regexp {^DFF} $cell] } {
    lappend plain_flops [$inst getName]
  }
}

set enable_faults {}
array set domain {}
foreach inst $scan_flops {
  if { [lindex [source_of [[$inst findITerm SE] getNet]] 0] != "scan_en" } {
    lappend enable_faults [$inst getName]
  }
  lassign [source_of [[$inst findITerm CLK] getNet]] port gates
  set domain($inst) [expr { $port == "clk" ? "core" : "unknown" }]
  foreach gate $gates {
    if { [string match $control_gate $gate] } {
      set domain($inst) control
      break
    }
    set domain($inst) gated
  }
}

set lengths {}
set chain_faults {}
set end_faults {}
set lockup_faults {}
array set visited {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set previous ""
  set latched 0
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend chain_faults "chain $chain: [llength $loads] scan loads after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if { [string match *dbBTerm* $load] } {
      if { [$load getName] != "scan_out\[$chain\]" } {
        lappend chain_faults "chain $chain ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if { [string match DLL* [[$inst getMaster] getName]] } {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if { [info exists visited($inst)] } {
      lappend chain_faults "chain $chain: [$inst getName] seen twice"
      break
    }
    set visited($inst) $chain
    if { $previous != "" && $domain($inst) == "control"
         && $domain($previous) != "control" && !$latched } {
      lappend lockup_faults "chain $chain at [$inst getName]"
    }
    lappend flops $inst
    set previous $inst
    set latched 0
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      lappend chain_faults "chain $chain: [$inst getName] has no QN net"
      break
    }
  }
  lappend lengths [llength $flops]
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if { $end != "" && $domain($end) != "core" } {
      lappend end_faults "chain $chain [$end getName] $domain($end)"
    }
  }
}

set off_chain [expr { [llength $scan_flops] - [array size visited] }]
report scan_flops [expr { [llength $scan_flops] > 0 && [llength $plain_flops] == 0 && $off_chain == 0 }] \
  "[llength $scan_flops] scan flops, $off_chain off every chain,\
   [llength $plain_flops] without scan [lrange $plain_flops 0 3]"
set spare_faults {}
foreach inst $spare_flops {
  foreach pin { D SE SI } {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr { $net == "NULL" ? "NULL" : [driver_of $net] }]
    if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      lappend spare_faults "[$inst getName]/$pin"
    }
  }
  if { [lindex [source_of [[$inst findITerm CLK] getNet]] 0] != "clk" } {
    lappend spare_faults "[$inst getName]/CLK"
  }
  if { [info exists visited($inst)] } {
    lappend spare_faults "[$inst getName] on chain $visited($inst)"
  }
}
report spare_flops [expr { [llength $spare_faults] == 0 }] \
  "[llength $spare_flops] off the chains, tied low and clocked from clk,\
   [llength $spare_faults] faults [lrange $spare_faults 0 3]"
report scan_enable [expr { [llength $enable_faults] == 0 }] \
  "[llength $enable_faults] flops with SE not on scan_en [lrange $enable_faults 0 3]"
report scan_chains [expr { [llength $chain_faults] == 0 && [llength $lengths] == $chain_count }] \
  "[llength $lengths] of $chain_count traced [lrange $chain_faults 0 3]"
if { [llength $lengths] > 0 } {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  report chain_balance [expr { $longest - $shortest <= max(2, $chain_spread * $longest) }] \
    "lengths $shortest to $longest"
}
report chain_ends [expr { [llength $end_faults] == 0 && [llength $lengths] > 0 }] \
  "[llength $end_faults] ends off the core clock [lrange $end_faults 0 3]"
report chain_lockups [expr { [llength $lockup_faults] == 0 }] \
  "[llength $lockup_faults] entries into ctl_clk without a lockup latch [lrange $lockup_faults 0 3]"

finish
