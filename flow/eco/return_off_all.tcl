# ===========================================================================
# return_off_all.tcl : RETURN_OFF in new cells, placed beside their loads
# ===========================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
source [file join [file dirname [info script]] eco_connect.tcl]
set report [open $::env(ECO_REPORT) w]

# The fillers leave, so that the new cells find free sites, and the router
# follows the edits from here to the end of the stage. The decap cells are
# fillers to the placer too, so only the filler masters are taken out, and
# the decap stays where it is.
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers_removed
  }
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cell and connection lists
# ---------------------------------------------------------------------------

set cell_rows [read_list $::env(ECO_CELL_LIST) "instance\tmaster\tplace\tnote"]
set connections [read_list $::env(ECO_CONNECTIONS) "instance\tpin\tnet"]

set named_insts [dict create]
foreach inst [$block getInsts] {
  dict set named_insts [plain_name $inst] $inst
}
set named_nets [dict create]
foreach net [$block getNets] {
  dict set named_nets [plain_name $net] $net
}

# Places of the start cells, to show at the end that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

set added {}
set placed_at [dict create]
foreach row $cell_rows {
  lassign $row name master_name place
  if {[dict exists $named_insts $name]} {
    error "ECO: $name exists already"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set named_insts $name $inst
  dict set placed_at $name $place
  lappend added $inst
}

# The spare flip-flop of the new bit: its tie nets lose their dont_touch
set spares [dict create]
foreach connection $connections {
  set name [lindex $connection 0]
  if {![dict exists $named_insts $name]} {
    error "ECO: no instance $name"
  }
  if {[string match spare_c* $name] && ![dict exists $spares $name]} {
    set inst [dict get $named_insts $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match *_tie_lo [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    dict set spares $name $inst
  }
}

set result    [apply_connections $connections named_insts named_nets]
set touched   [dict get $result touched]
set created   [dict get $result created]
set connected [dict get $result connected]
set moved     [dict get $result moved]

foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "ECO: [$inst getName] pin [[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Supplies of the new cells
global_connect

puts $report "fillers removed:   $fillers_removed"
puts $report "cells added:       [llength $added]"
puts $report "spares joined:     [dict size $spares]"
puts $report "pins connected:    $connected"
puts $report "start pins moved:  $moved"
puts $report "nets created:      $created"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its output net,
# or at its input's driver for a buffer that drives a long net, taken
# again until the chains of new cells settle. The start cells are fixed,
# and only the new cells are legalized into the free sites.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc pin_centre {inst side} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {($side eq "loads") != $output} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      if {$side eq "driver" && ![$other isOutputSignal]} {
        continue
      }
      lappend points [pin_point $other]
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

# Cells whose loads are all new wait for them, so the first passes place
# the patch from the start cells inwards
set unplaced [llength $added]
for {set pass 0} {$pass < 24} {incr pass} {
  set waiting 0
  foreach inst $added {
    set place [pin_centre $inst [dict get $placed_at [$inst getName]]]
    if {$place eq {}} {
      incr waiting
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {$waiting > 0 && $waiting == $unplaced} {
    error "ECO: $waiting new cells meet no placed cell"
  }
  set unplaced $waiting
}
if {$unplaced > 0} {
  error "ECO: $unplaced new cells left unplaced"
}

set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement

# A new cell that found no free site near its start point gets one: the
# decap under its start point leaves, and the cell is legalized again
proc decap_under {box} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > [lindex $box 0] && [$other xMin] < [lindex $box 2] &&
        [$other yMax] > [lindex $box 1] && [$other yMin] < [lindex $box 3]} {
      lappend found $inst
    }
  }
  return $found
}

set far_cells {}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] px py
  if {abs($px - $x) + abs($py - $y) > 2000} {
    lappend far_cells $inst
  }
}
set decap_removed 0
set decap_area 0.0
set decap_fins 0
if {[llength $far_cells] > 0} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set clearing 1000
  foreach inst $far_cells {
    lassign [dict get $targets [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set box [list [expr {$x - $clearing}] [expr {$y - $row_height}] \
      [expr {$x + $width + $clearing}] [expr {$y + 2 * $row_height}]]
    foreach decap [decap_under $box] {
      set master [$decap getMaster]
      set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
      regexp {DECAPx(\d+)} [$master getName] -> size
      incr decap_fins [expr {6 * $size}]
      odb::dbInst_destroy $decap
      incr decap_removed
    }
  }
  foreach inst $far_cells {
    $inst setLocation {*}[dict get $targets [$inst getName]]
  }
  detailed_placement
}
check_placement -verbose

dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

set displaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr displaced
  }
}
if {$displaced > 0} {
  error "ECO: $displaced start cells moved in legalization"
}
puts $report "start cells moved: $displaced"
puts $report "cells placed far:  [llength $far_cells] (over 2 um from their start point)"
puts $report [format "decap removed:     %d cells, %.3f um2, %d fins, about %.1f fF" \
  $decap_removed $decap_area $decap_fins [expr {$decap_fins * 0.62 / 6}]]

puts $report "new cells:"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-28s %-22s %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ---------------------------------------------------------------------------
# Global route of the touched nets
# ---------------------------------------------------------------------------

# Every net that lost or gained a pin loses its wires, so that it is routed
# again whole from the new guides
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "nets touched:      [dict size $touched]"
puts $report "wires removed:     $rerouted"

global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)

# ---------------------------------------------------------------------------
# Timing on the global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
close $report

set new_outputs [get_pins -of_objects [get_cells [concat [lmap inst $added {$inst getName}] [dict keys $spares]]] \
  -filter "direction == output"]
report_worst_slack -max -digits 1 >> $::env(ECO_REPORT)
report_worst_slack -min -digits 1 >> $::env(ECO_REPORT)
foreach corner {slow fast} {
  report_checks -scenes $corner -through $new_outputs -path_delay min_max -group_path_count 5 \
    -digits 1 > $::env(ECO_REPORT).$corner
}
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $::env(ECO_REPORT).worst

write_db $::env(ECO_OUT_ODB)
write_def [file rootname $::env(ECO_OUT_ODB)].def
