# ===========================================================================
# decap.tcl : decoupling cells in the free sites of busy regions
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set ::decap_dbu $dbu

# ---------------------------------------------------------------------------
# Density strips
# ---------------------------------------------------------------------------

# The partial blockages beside the macros' pin edges serve global placement
# alone. Decap and filler placement take them as full blockages, and rows
# left empty there broke the n-wells' path to a tap.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && $density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ---------------------------------------------------------------------------
# Regions that get decap
# ---------------------------------------------------------------------------

# Around the large clock drivers, over the predecoder and the lookup, and
# along the macro edges (block specification, section 9.4). Free sites
# elsewhere get filler.
set driver_reach   4.0
set macro_reach    2.0
set tile           10.0
set tile_minimum   40
set tile_units     {u_predecoder u_lookup}

set ::decap_regions {}
array unset tile_count
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]

  if {[$master isBlock]} {
    lappend ::decap_regions [list macro [expr {$x0 - $macro_reach}] [expr {$y0 - $macro_reach}] \
                                [expr {$x1 + $macro_reach}] [expr {$y1 + $macro_reach}]]
    continue
  }

  # Clock buffers of eight times drive and up
  if {[regexp {^BUFx(8|12f|16f|24)_} [$master getName]]} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend ::decap_regions [list clock [expr {$x0 - $driver_reach}] [expr {$y0 - $driver_reach}] \
                                  [expr {$x1 + $driver_reach}] [expr {$y1 + $driver_reach}]]
    }
  }

  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $tile_units} {
    set key "$unit,[expr {int($x0 / $tile)}],[expr {int($y0 / $tile)}]"
    if {[info exists tile_count($key)]} {
      incr tile_count($key)
    } else {
      set tile_count($key) 1
    }
  }
}
foreach key [array names tile_count] {
  if {$tile_count($key) >= $tile_minimum} {
    lassign [split $key ,] unit column row
    lappend ::decap_regions [list $unit [expr {$column * $tile}] [expr {$row * $tile}] \
                                [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}]]
  }
}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------

# Placed cells, macros and placement blockages, by row. The macro edges'
# soft blockages stay free for hold buffers.
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set flavor R
  regexp {_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $flavor]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] R]
}

set row_list  [$block getRows]
set first_row [lindex $row_list 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_base   [[$first_row getBBox] yMin]
foreach row $row_list {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}

# Busy intervals keyed by the row's lower edge
array unset row_busy
foreach box $occupied {
  lassign $box x0 y0 x1 y1 flavor
  set first [expr {($y0 - $row_base) / $row_height}]
  set last  [expr {($y1 - 1 - $row_base) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend row_busy([expr {$row_base + $index * $row_height}]) [list $x0 $x1 $flavor]
  }
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

# Largest cell first, in the threshold flavour of the cell to the left, so
# that no implant edge is added. Four sites are left free at the end of
# every gap for the buffers of timing repair on the routed layout, and the
# decap is fixed, so that no legalization moves it.
set decap_masters {
  DECAPx10_ASAP7_75t_
  DECAPx6_ASAP7_75t_
  DECAPx4_ASAP7_75t_
  DECAPx2_ASAP7_75t_
  DECAPx1_ASAP7_75t_
}
set reserve [expr {round(0.216 * $dbu)}]

# Region spans of each row, merged, in database units
proc decap_spans {y0 y1} {
  set spans {}
  foreach region $::decap_regions {
    lassign $region kind rx0 ry0 rx1 ry1
    if {$y0 < $ry1 * $::decap_dbu && $y1 > $ry0 * $::decap_dbu} {
      lappend spans [list [expr {round($rx0 * $::decap_dbu)}] [expr {round($rx1 * $::decap_dbu)}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

set decap_count 0
set decap_area  0.0
array unset master_count
foreach row $row_list {
  set box [$row getBBox]
  set rx0 [$box xMin]
  set rx1 [$box xMax]
  set ry0 [$box yMin]
  set ry1 [$box yMax]
  set spans [decap_spans $ry0 $ry1]
  if {![llength $spans]} {
    continue
  }

  # Free gaps of the row, each shortened by the reserve
  set busy {}
  if {[info exists row_busy($ry0)]} {
    set busy [lsort -integer -index 0 $row_busy($ry0)]
  }
  lappend busy [list $rx1 $rx1 R]
  set gaps {}
  set cursor $rx0
  set left R
  foreach interval $busy {
    lassign $interval bx0 bx1 flavor
    set gap_end [expr {min($bx0, $rx1) - $reserve}]
    if {$gap_end > $cursor} {
      lappend gaps [list $cursor $gap_end $left]
    }
    if {$bx1 > $cursor} {
      set left $flavor
    }
    set cursor [expr {max($cursor, min($bx1, $rx1))}]
  }

  # Each gap's part inside a region, filled from its left end
  foreach gap $gaps {
    lassign $gap gx0 gx1 flavor
    foreach span $spans {
      lassign $span sx0 sx1
      set x0 [expr {max($gx0, $sx0)}]
      set x1 [expr {min($gx1, $sx1)}]
      set x0 [expr {$rx0 + (($x0 - $rx0 + $site_width - 1) / $site_width) * $site_width}]
      set x $x0
      foreach stem $decap_masters {
        set name   $stem$flavor
        set master [$db findMaster $name]
        set width  [$master getWidth]
        while {$x + $width <= $x1} {
          set inst [odb::dbInst_create $block $master "decap_$decap_count"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $ry0
          $inst setPlacementStatus FIRM
          incr decap_count
          set decap_area [expr {$decap_area + $width * $row_height / double($dbu * $dbu)}]
          if {[info exists master_count($name)]} {
            incr master_count($name)
          } else {
            set master_count($name) 1
          }
          set x [expr {$x + $width}]
        }
      }
    }
  }
}

set decap_report [open $::env(REPORTS_DIR)/5_decap.rpt w]
puts $decap_report [format "%-22s %8d" decap_cells $decap_count]
puts $decap_report [format "%-22s %8.1f" decap_area_um2 $decap_area]
foreach name [lsort [array names master_count]] {
  puts $decap_report [format "%-22s %8d" $name $master_count($name)]
}
puts $decap_report [format "%-22s %8d" regions [llength $::decap_regions]]
close $decap_report
puts "Decap cells: $decap_count, [format %.1f $decap_area] um2."

global_connect
