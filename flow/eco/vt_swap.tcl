# ===========================================================================
# vt_swap.tcl : faster threshold-voltage flavors on setup paths
# ===========================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

# The routed database holds the LVT and RVT cells only. The SLVT cells
# share their footprints and pin shapes, so their library is added to the
# database and no wire changes.
read_lef $::env(ECO_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

extract_parasitics -for_timing -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------

# Setup is worked to this slack on the flow's extraction, and a swap that
# would take hold through the cell below the hold margin is refused. Both
# are in ps and derived in the ECO plan.
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin  $::env(VT_HOLD_MARGIN)
set max_rounds   $::env(VT_MAX_ROUNDS)

# Swaps kept between two searches of the critical paths
set swaps_per_round 20

# ---------------------------------------------------------------------------
# Cells that may change flavor
# ---------------------------------------------------------------------------

set next_flavor {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc faster_master {master} {
  foreach {from to} $::next_flavor {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      set faster [$::db findMaster $name]
      if {$faster eq "NULL"} {
        return ""
      }
      set current [$::db findMaster $master]
      if {[$faster getWidth] != [$current getWidth] || [$faster getHeight] != [$current getHeight]} {
        return ""
      }
      return $name
    }
  }
  return ""
}

# Clock-tree cells, clock gates, registers and macros keep their masters:
# any cell on a clock net, or with state, is left out
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[faster_master [$master getName]] ne ""}]
}

# Worst slack through a cell, over its outputs
proc cell_slack {name side} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_$side])}]
  }
  return $worst
}

proc worst_slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc unit_of {name} {
  if {[regexp {^(eco13)_} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# ---------------------------------------------------------------------------
# Critical endpoints
# ---------------------------------------------------------------------------

proc critical_ends {} {
  return [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::setup_margin]
}

# Slack summed over the critical endpoints, each capped at the margin
proc score {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + min([get_property $pin slack_max], $::setup_margin)}]
  }
  return $total
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# try_swap NAME PINS gives the score gained by a swap of the cell, or
# "hold" where it would break the hold margin; the cell is left as it was
proc try_swap {name pins} {
  set inst   [$::block findInst $name]
  set master [[$inst getMaster] getName]
  set faster [faster_master $master]
  set base   [score $pins]
  set hold_before [cell_slack $name min]
  replace_cell $name $faster
  set gain [expr {[score $pins] - $base}]
  set hold [cell_slack $name min]
  replace_cell $name $master
  if {$hold < $::hold_margin && $hold < $hold_before} {
    dict set ::refused $name hold
    puts $::report [format "refused  %s %s -> %s: hold %.1f ps" $name $master $faster $hold]
    return hold
  }
  return $gain
}

# keep_swap NAME ROUND swaps the cell and writes its line
proc keep_swap {name round} {
  set inst    [$::block findInst $name]
  set master  [[$inst getMaster] getName]
  set faster  [faster_master $master]
  set before  [cell_slack $name max]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  replace_cell $name $faster
  set path    [lindex [find_timing_paths -path_delay max -through $outputs] 0]
  set ending  [get_full_name [get_property $path endpoint]]
  set unit    [unit_of $name]
  if {$unit eq ""} {
    set unit [unit_of $ending]
  }
  lappend ::swaps [list $name $unit $master $faster]
  puts $::report [format "%-6d %-58s %-12s %-24s %-24s %-58s %8.1f %8.1f %8.1f" \
    $round $name $unit $master $faster $ending $before [cell_slack $name max] [cell_slack $name min]]
}

set report [open $::env(ECO_REPORT) w]
puts $report [format "setup margin %.1f ps, hold margin %.1f ps" $setup_margin $hold_margin]
puts $report [format "start: worst setup %.1f ps, worst hold %.1f ps, endpoints under the margin %d" \
  [worst_slack max] [worst_slack min] [llength [critical_ends]]]
puts $report [format "%-6s %-58s %-12s %-24s %-24s %-58s %8s %8s %8s" \
  round instance unit from to "worst path through it (endpoint)" setup_in setup_out hold]

set swaps {}
set refused [dict create]
set round 0
while {$round < $max_rounds} {
  set ends [critical_ends]
  if {[llength $ends] == 0} {
    break
  }
  incr round

  # Cells on the critical paths, each tried once
  set end_pins {}
  set candidates [dict create]
  foreach end $ends {
    lappend end_pins [get_property $end endpoint]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $candidates $name] || [dict exists $refused $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {[swappable $inst]} {
        dict set candidates $name $inst
      }
    }
  }

  # Slack gained by each swap, tried and undone. A swap that takes hold
  # through its cell under the margin is refused for good.
  set gains {}
  foreach name [dict keys $candidates] {
    set gain [try_swap $name $end_pins]
    if {$gain ne "hold"} {
      lappend gains [list $name $gain]
    }
  }
  set gains [lsort -real -decreasing -index 1 $gains]

  # Swaps in order of the slack gained. The gains were measured one at a
  # time, so the best is tried again on the current netlist, and kept only
  # if it still gains at least what the next one was measured at.
  set kept 0
  while {[llength $gains] > 0 && $kept < $swaps_per_round} {
    set name [lindex $gains 0 0]
    set gains [lrange $gains 1 end]
    set gain [try_swap $name $end_pins]
    if {$gain eq "hold" || $gain <= 0.0} {
      continue
    }
    set next [expr {[llength $gains] > 0 ? [lindex $gains 0 1] : 0.0}]
    if {$gain < $next} {
      set gains [lsort -real -decreasing -index 1 [linsert $gains 0 [list $name $gain]]]
      continue
    }
    keep_swap $name $round
    incr kept
  }
  if {$kept == 0} {
    puts $report "round $round: no swap gains slack"
    break
  }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set worst_setup [worst_slack max]
set worst_hold  [worst_slack min]
set by_flavor [dict create]
foreach swap $swaps {
  dict incr by_flavor "[regsub {.*_ASAP7_75t_} [lindex $swap 2] {}] to [regsub {.*_ASAP7_75t_} [lindex $swap 3] {}]"
}
puts $report [format "end: worst setup %.1f ps, worst hold %.1f ps, swaps %d (%s), rounds %d" \
  $worst_setup $worst_hold [llength $swaps] $by_flavor $round]
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(ECO_REPORT)

if {$worst_setup < $setup_margin} {
  puts "VT swap: worst setup $worst_setup ps stays under the margin of $setup_margin ps"
}
if {$worst_hold < 0} {
  error "VT swap: hold misses by $worst_hold ps"
}
write_db $::env(ECO_OUT_ODB)
