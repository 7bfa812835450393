# ===========================================================================
# vt_assign.tcl : faster flavors for the cells of late paths
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

proc vt_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[info exists ::env(REPORTS_DIR)]} {
  set report_default $::env(REPORTS_DIR)/4_cts_vt_assign.rpt
} else {
  set report_default vt_assign.rpt
}

# Margins in ps
set ::vt_setup_margin [vt_setting VT_SETUP_MARGIN 30]
set ::vt_hold_margin  [vt_setting VT_HOLD_MARGIN  15]
set ::vt_max_rounds   [vt_setting VT_MAX_ROUNDS   30]
set ::vt_report       [vt_setting VT_REPORT       $report_default]

# At most 35% of the standard cells may be SLVT (block specification,
# section 7.7). The same section gives an SLVT cell about 16% less delay
# than its LVT twin, which sizes the SLVT swaps of a path.
set ::vt_slvt_limit 0.35
set ::vt_slvt_gain  0.16

set ::vt_path_limit 100000

# ---------------------------------------------------------------------------
# Flavors
# ---------------------------------------------------------------------------

set ::vt_block [ord::get_db_block]
set ::vt_db    [ord::get_db]

proc vt_flavor {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return [dict get {R RVT L LVT SL SLVT} $tag]
  }
  return ""
}

# Next master up the ladder RVT, LVT, SLVT, if the database and the
# libraries both hold it with the same footprint
proc vt_faster {master} {
  if {[info exists ::vt_faster_cache($master)]} {
    return $::vt_faster_cache($master)
  }
  set ::vt_faster_cache($master) ""
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem tag]} {
    return ""
  }
  set name $stem[dict get {R L L SL} $tag]
  set current [$::vt_db findMaster $master]
  set faster  [$::vt_db findMaster $name]
  if {$faster eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  if {[$faster getWidth] != [$current getWidth] || [$faster getHeight] != [$current getHeight]} {
    return ""
  }
  set ::vt_faster_cache($master) $name
  return $name
}

# Taps, fillers and decap (CORE WELLTAP and CORE SPACER in the LEF)
proc vt_physical_only {master} {
  return [expr {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

# ---------------------------------------------------------------------------
# Cells that may change flavor
# ---------------------------------------------------------------------------

# Registers, latches, clock gates, tie cells, spares, hold buffers,
# macros, physical cells and every cell on a clock net keep their masters.
# A hold buffer is left out because a chain of them is judged cell by
# cell, and their faster flavors would add up on one short path. The
# answer depends on the netlist alone, so it is kept for the whole run.
proc vt_eligible {cell} {
  set name [get_full_name $cell]
  if {[info exists ::vt_eligible_cache($name)]} {
    return $::vt_eligible_cache($name)
  }
  set inst   [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set ok [expr {[$master getType] eq "CORE" && ![$inst isDoNotTouch] &&
                ![string match spare_* $name] && ![string match hold* $name]}]
  if {$ok} {
    set lib_cell [lindex [get_lib_cells -of_objects $cell] 0]
    if {$lib_cell eq "" || [get_property $lib_cell is_sequential]} {
      set ok 0
    }
  }
  if {$ok} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set ok 0
        break
      }
    }
  }
  set ::vt_eligible_cache($name) $ok
  return $ok
}

# Worst hold slack through the cell, over its outputs
proc vt_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc vt_unit {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# ---------------------------------------------------------------------------
# Timing figures
# ---------------------------------------------------------------------------

proc vt_late_paths {} {
  return [find_timing_paths -path_delay max -group_path_count $::vt_path_limit \
            -endpoint_path_count 1 -slack_max $::vt_setup_margin -sort_by_slack]
}

proc vt_timing {} {
  return [list [worst_slack -max] [worst_slack -min] [llength [vt_late_paths]]]
}

# Cells and area by flavor over the standard cells
proc vt_census {} {
  set census {SLVT {0 0.0} LVT {0 0.0} RVT {0 0.0}}
  set dbu [$::vt_block getDefUnits]
  foreach inst [$::vt_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [vt_physical_only $master]} {
      continue
    }
    set flavor [vt_flavor [$master getName]]
    if {$flavor eq ""} {
      continue
    }
    lassign [dict get $census $flavor] cells area
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set census $flavor [list [incr cells] $area]
  }
  return $census
}

# ---------------------------------------------------------------------------
# Input checks
# ---------------------------------------------------------------------------

set slvt_cells [get_lib_cells -quiet */*_ASAP7_75t_SL]
set slvt_masters 0
foreach lib [$::vt_db getLibs] {
  foreach master [$lib getMasters] {
    if {[vt_flavor [$master getName]] eq "SLVT"} {
      incr slvt_masters
    }
  }
}
if {!$slvt_masters || ![llength $slvt_cells]} {
  utl::error FLW 981 "No SLVT masters or libraries are loaded for the flavor step."
}
if {![llength [find_timing_paths -path_delay max -group_path_count 1]]} {
  utl::error FLW 982 "No timing paths found for the flavor step."
}

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

set start_timing [vt_timing]
set start_census [vt_census]
set standard_cells 0
dict for {flavor figures} $start_census {
  incr standard_cells [lindex $figures 0]
}
set slvt_room [expr {int($::vt_slvt_limit * $standard_cells) - [lindex [dict get $start_census SLVT] 0]}]

# The flow keeps the SLVT cells and the xp sizes from repair by dont_use.
# A swap keeps the size of its cell, so dont_use is lifted from the LVT and
# SLVT cells for the swaps and put back on the same cells afterwards.
set held_cells {}
foreach lib_cell [get_lib_cells -quiet {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}] {
  if {[get_property $lib_cell dont_use]} {
    lappend held_cells $lib_cell
  }
}
if {[llength $held_cells]} {
  unset_dont_use $held_cells
}

# ---------------------------------------------------------------------------
# Swap rounds
# ---------------------------------------------------------------------------

# Each path under the margin takes one step of the ladder per round. Its
# RVT cells all become LVT, which the specification leaves free. Only a
# path with no RVT cell left moves LVT cells to SLVT, the longest stages
# first, until their estimated gain covers the path's shortfall. Swaps
# that an earlier path of the same round chose count towards that gain,
# so SLVT goes only where a path still needs it.
set swaps {}
set refused_hold {}
set round 0
set stop_reason "round limit"
while {1} {
  set paths [vt_late_paths]
  if {![llength $paths]} {
    set stop_reason "no endpoint under the margin"
    break
  }
  if {$round >= $::vt_max_rounds} {
    break
  }
  incr round

  # Pick the swaps of every late path, worst first
  set chosen {}
  foreach path $paths {
    set shortfall [expr {$::vt_setup_margin - [get_property $path slack]}]
    set gain 0.0
    set rvt_step 0
    set lvt {}
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous eq "" || [get_property $pin direction] ne "output"} {
        set previous $arrival
        continue
      }
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $chosen $name]} {
        set gain [expr {$gain + $::vt_slvt_gain * $delay}]
        if {[vt_flavor [lindex [dict get $chosen $name] 1]] eq "RVT"} {
          set rvt_step 1
        }
        continue
      }
      if {![vt_eligible $cell]} {
        continue
      }
      set master [get_property $cell ref_name]
      set faster [vt_faster $master]
      if {$faster eq ""} {
        continue
      }
      if {[vt_hold_slack $cell] < $::vt_hold_margin} {
        dict set refused_hold $name 1
      } elseif {[vt_flavor $master] eq "RVT"} {
        dict set chosen $name [list $cell $master $faster]
        set rvt_step 1
      } else {
        lappend lvt [list $delay $name $cell $master $faster]
      }
    }
    if {$rvt_step} {
      continue
    }
    foreach swap [lsort -real -decreasing -index 0 $lvt] {
      if {$gain >= $shortfall || $slvt_room <= 0} {
        break
      }
      lassign $swap delay name cell master faster
      dict set chosen $name [list $cell $master $faster]
      set gain [expr {$gain + $::vt_slvt_gain * $delay}]
      incr slvt_room -1
    }
  }
  if {![dict size $chosen]} {
    set stop_reason "no cell left to swap"
    break
  }

  # Swap and report in name order
  foreach name [lsort [dict keys $chosen]] {
    lassign [dict get $chosen $name] cell master faster
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    lappend swaps [list $round $name $master $faster [vt_unit $name]]
  }
  puts [format "Flavor round %d: %d endpoints under %s ps, %d swaps, worst setup %.1f ps" \
          $round [llength $paths] $::vt_setup_margin [dict size $chosen] [worst_slack -max]]
}

if {[llength $held_cells]} {
  set_dont_use $held_cells
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set end_timing [vt_timing]
set end_census [vt_census]

set steps {}
foreach swap $swaps {
  dict incr steps "[vt_flavor [lindex $swap 2]] to [vt_flavor [lindex $swap 3]]"
}

set report [open $::vt_report w]
puts $report [string trim "Flavor assignment [vt_setting VT_STAGE {}]"]
puts $report ""
puts $report [format "%-34s %s ps" "Setup margin" $::vt_setup_margin]
puts $report [format "%-34s %s ps" "Hold margin" $::vt_hold_margin]
puts $report [format "%-34s %d of %s" "Rounds" $round $::vt_max_rounds]
puts $report [format "%-34s %s" "Stop" $stop_reason]
puts $report ""
puts $report [format "%-34s %10s %10s" "" Start End]
puts $report [format "%-34s %10.1f %10.1f" "Worst setup (ps)" [lindex $start_timing 0] [lindex $end_timing 0]]
puts $report [format "%-34s %10.1f %10.1f" "Worst hold (ps)" [lindex $start_timing 1] [lindex $end_timing 1]]
puts $report [format "%-34s %10d %10d" "Endpoints under the margin" [lindex $start_timing 2] [lindex $end_timing 2]]
puts $report ""

puts $report [format "%-10s %10s %12s %10s %12s" Flavor "Cells" "Area (um2)" "End cells" "End area"]
dict for {flavor figures} $end_census {
  lassign [dict get $start_census $flavor] start_cells start_area
  lassign $figures end_cells end_area
  puts $report [format "%-10s %10d %12.2f %10d %12.2f" $flavor $start_cells $start_area $end_cells $end_area]
}
set total_area 0.0
dict for {flavor figures} $end_census {
  set total_area [expr {$total_area + [lindex $figures 1]}]
}
lassign [dict get $end_census SLVT] slvt_cells_end slvt_area_end
set slvt_cell_share [expr {100.0 * $slvt_cells_end / max($standard_cells, 1)}]
set slvt_area_share [expr {100.0 * $slvt_area_end / max($total_area, 1e-9)}]
puts $report [format "%-34s %.2f%% of cells, %.2f%% of area" "SLVT share" $slvt_cell_share $slvt_area_share]
puts $report ""

puts $report [format "%-34s %d" "Swaps" [llength $swaps]]
foreach step [lsort [dict keys $steps]] {
  puts $report [format "  %-32s %d" $step [dict get $steps $step]]
}
puts $report [format "%-34s %d" "Cells refused for hold" [dict size $refused_hold]]
puts $report ""

puts $report [format "%-5s %-64s %-24s %-24s %s" Round Instance From To Unit]
foreach swap $swaps {
  puts $report [format "%-5d %-64s %-24s %-24s %s" {*}$swap]
}
close $report

puts [format "Flavor step: %d swaps in %d rounds, setup %.1f to %.1f ps, hold %.1f to %.1f ps,\
  %d to %d endpoints under %s ps, SLVT %.2f%% of cells and %.2f%% of area." \
  [llength $swaps] $round [lindex $start_timing 0] [lindex $end_timing 0] \
  [lindex $start_timing 1] [lindex $end_timing 1] [lindex $start_timing 2] [lindex $end_timing 2] \
  $::vt_setup_margin $slvt_cell_share $slvt_area_share]
