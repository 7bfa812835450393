# ===========================================================================
# eco_repair.tcl : slew, load and timing of the ECO's own nets
# ===========================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
}

# ---------------------------------------------------------------------------
# ECO cells and their misses
# ---------------------------------------------------------------------------

# The edit names its cells by the patterns of ECO_CELLS: new cells, or
# the spares that a metal-only edit joined
proc eco_cell {name} {
  foreach pattern $::env(ECO_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set eco_cells {}
foreach inst [$block getInsts] {
  if {[eco_cell [$inst getName]]} {
    lappend eco_cells [$inst getName]
  }
}
if {[llength $eco_cells] == 0} {
  error "ECO: no cells match ECO_CELLS ($::env(ECO_CELLS))"
}

# Cells whose output breaks a slew, load or fanout limit, from the
# violator list, and cells on a path that misses setup or hold
proc eco_misses {label} {
  set listing $::env(ECO_REPORT).$label.checks
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $listing
  set text [read [set file [open $listing]]]
  close $file
  set misses [dict create]
  foreach name $::eco_cells {
    if {[string first $name $text] >= 0} {
      dict set misses $name limit
    }
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[get_property $pin slack_max] < 0} {
      dict set misses $name setup
    }
    if {[get_property $pin slack_min] < 0} {
      dict set misses $name hold
    }
  }
  return $misses
}

proc eco_table {title} {
  set worst_setup 1e9
  set worst_hold  1e9
  set worst_slew  0
  foreach name $::eco_cells {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    set worst_hold  [expr {min($worst_hold,  [get_property $pin slack_min])}]
    set worst_slew  [expr {max($worst_slew,  [get_property $pin slew_max])}]
  }
  puts $::report [format "%-14s setup %7.1f ps  hold %7.1f ps  slew %6.1f ps (worst through an ECO cell)" \
    $title $worst_setup $worst_hold $worst_slew]
}

set report [open $::env(ECO_REPORT) w]
extract
eco_table "routed"
set misses [eco_misses routed]
puts $report "ECO cells with a miss: [dict size $misses]"
dict for {name kind} $misses {
  puts $report "  $name $kind"
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# A metal-only edit must keep every cell's size, so there a miss stops the
# stage and the edit must take a stronger spare.
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) && [dict size $misses] > 0} {
  close $report
  error "ECO: [dict size $misses] spares miss, and a metal-only edit cannot resize them"
}

# Only the new cells change. A cell with a miss takes the next drive
# strength of its kind, and its nets are routed again. Hold is not mended
# here: the new logic lies behind registers on both sides, and a hold miss
# through it stops the stage.
proc next_size {master} {
  if {![regexp {^(\w+?x)(\d+)(f?)(_ASAP7_75t_\w)$} $master -> base size flag tail]} {
    return ""
  }
  foreach bigger {2 3 4 5 6 8 10 12} {
    if {$bigger > $size && [$::db findMaster ${base}${bigger}${flag}${tail}] ne "NULL"} {
      return ${base}${bigger}${flag}${tail}
    }
  }
  return ""
}

set round 0
while {[dict size $misses] > 0 && $round < 3} {
  incr round
  if {[lsearch -exact [dict values $misses] hold] >= 0} {
    close $report
    error "ECO: hold miss through an ECO cell, see $::env(ECO_REPORT)"
  }
  global_route -start_incremental
  dict for {name kind} $misses {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    set larger [next_size $master]
    if {$larger eq ""} {
      puts $report "  $name: no larger cell than $master"
      continue
    }
    replace_cell $name $larger
    puts $report "round $round: $name $master -> $larger ($kind)"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set start_status [dict create]
  foreach inst [$block getInsts] {
    if {![eco_cell [$inst getName]]} {
      dict set start_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
  extract
  eco_table "round $round"
  set misses [eco_misses round$round]
  puts $report "ECO cells with a miss after round $round: [dict size $misses]"
}
close $report

# Setup misses that no larger cell mends are left to the sign-off's slack
# check, so that the layout is finished and judged whole
if {[lsearch -exact [dict values $misses] hold] >= 0} {
  error "ECO: hold miss through an ECO cell, see $::env(ECO_REPORT)"
}
if {[dict size $misses] > 0} {
  puts "ECO: [dict size $misses] ECO cells still miss setup, see $::env(ECO_REPORT)"
}
write_db $::env(ECO_OUT_ODB)
