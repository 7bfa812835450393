# ===========================================================================
# pdn_post.tcl : band stacks, grid check and floorplan DEF
# ===========================================================================

source [file join [file dirname [info script]] checks.tcl]

# ---------------------------------------------------------------------------
# Crossbar band
# ---------------------------------------------------------------------------

# Each core M5 strap meets the M2 rails through a stack of M2-M3, M3-M4 and
# M4-M5 vias at every rail, and each stack takes M4 tracks where it stands.
# The crossbar band between the region buffers and the tier carries the
# lane words across the block, and global routing ran over capacity in its
# strap columns. In the band, a rail keeps the stack of every fourth strap,
# staggered from rail to rail, so that each rail is fed every 21.6 um and
# each column keeps a quarter of its stacks. Over a region buffer, whose
# words turn into the band there, no stack is kept. A rail piece that would
# keep fewer than two stacks (between two macros) keeps its first and last.
#
# In mode fed, a thinned stack keeps its M2-M3 via, and an M3 stripe as wide
# as the via's pad joins the M2-M3 vias of each strap column from the
# bottom of the band to its top. The column's kept stacks then feed every
# rail that the column crosses through a short piece of M3, which takes no
# M4 track.
proc thin_band_stacks {mode} {
  if {$mode ni {thinned fed}} {
    error "pdn_post: BAND_STACKS is full, thinned or fed, not $mode"
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round(5.4 * $dbu)}]
  set row [expr {round(0.27 * $dbu)}]

  set buffers {}
  set tier_lly {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeregfile_64x64"} {
      lappend buffers [list [$box xMin] [$box xMax] [$box yMax]]
    } elseif {$master eq "fakeram_256x64"} {
      if {$tier_lly eq "" || [$box yMin] < $tier_lly} {
        set tier_lly [$box yMin]
      }
    }
  }
  if {[llength $buffers] != 4 || $tier_lly eq ""} {
    error "pdn_post: expected four region buffers under the tier"
  }
  set band_lly [lindex [lsort -integer [lmap b $buffers {lindex $b 2}]] end]

  # Stacks in the band by net, rail and strap column; rail pieces on M2
  set stacks [dict create]
  set pieces [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $band_lly || $y > $tier_lly} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set rail [expr {(($y - [$core yMin]) + $row / 2) / $row}]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [[$via getTopLayer] getName] ni {M3 M4 M5}} {
            continue
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
            dict lappend pieces "$name $rail" [list [$box xMin] [$box xMax]]
            continue
          }
          # The core grid has no M3 or M4 straps: these are the pads
          if {$layer ni {M3 M4}} {
            continue
          }
        }
        set column [expr {($x - [$core xMin]) / $pitch}]
        dict lappend stacks "$name $rail $column" $box
      }
    }
  }

  set removed 0
  set kept 0
  dict for {key piece_list} $pieces {
    lassign $key name rail
    foreach piece $piece_list {
      lassign $piece llx urx
      # The stacks on this piece, by column
      set columns {}
      foreach column [lsort -integer -unique [lmap k [dict keys $stacks "$name $rail *"] {lindex $k 2}]] {
        set box [lindex [dict get $stacks "$name $rail $column"] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x > $llx && $x < $urx} {
          lappend columns [list $column $x]
        }
      }
      set keep {}
      set free {}
      foreach entry $columns {
        lassign $entry column x
        set over 0
        foreach buffer $buffers {
          lassign $buffer bllx burx
          if {$x > $bllx && $x < $burx} {
            set over 1
          }
        }
        if {!$over} {
          lappend free $column
          if {($column + $rail / 2) % 4 == 0} {
            lappend keep $column
          }
        }
      }
      if {[llength $keep] < 2} {
        set keep [lsort -unique [list [lindex $free 0] [lindex $free end]]]
      }
      if {![llength $keep] && [llength $columns]} {
        error "pdn_post: rail piece $name $rail at [expr {$llx / double($dbu)}] um keeps no stack"
      }
      foreach entry $columns {
        set column [lindex $entry 0]
        set shapes [dict get $stacks "$name $rail $column"]
        foreach box $shapes {
          if {$mode eq "fed" && [stack_feeder $box]} {
            lappend feeders($name,$column) $box
          } elseif {$column in $keep} {
            incr kept
          } else {
            odb::dbSBox_destroy $box
            incr removed
          }
        }
        dict unset stacks "$name $rail $column"
      }
    }
  }
  if {[dict size $stacks]} {
    error "pdn_post: [dict size $stacks] band stacks lie on no M2 rail"
  }
  if {$removed == 0 || $kept == 0} {
    error "pdn_post: band stacks removed $removed, kept $kept"
  }
  puts "pdn_post: band stacks: $removed via shapes removed, $kept kept"

  # M3 stripes of mode fed, each on the M2-M3 vias of one net and column
  if {$mode eq "fed"} {
    set layer [[ord::get_db_tech] findLayer M3]
    set half [expr {round(0.045 * $dbu)}]
    set stripes 0
    foreach key [array names feeders] {
      set xs {}
      set ys {}
      foreach box $feeders($key) {
        if {[$box isVia]} {
          lappend xs [lindex [$box getViaXY] 0]
          lappend ys [$box yMin] [$box yMax]
          set swire [$box getSWire]
        }
      }
      set xs [lsort -integer -unique $xs]
      if {[llength $xs] != 1 || [llength $ys] < 4} {
        continue
      }
      set ys [lsort -integer $ys]
      odb::dbSBox_create $swire $layer [expr {$xs - $half}] [lindex $ys 0] \
        [expr {$xs + $half}] [lindex $ys end] STRIPE
      incr stripes
    }
    if {$stripes == 0} {
      error "pdn_post: no M3 stripe added in the crossbar band"
    }
    puts "pdn_post: band stacks: $stripes M3 stripes join the M2-M3 vias"
  }
}

# An M2-M3 via, or an M3 pad, of a stack
proc stack_feeder {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    return [expr {$via ne "NULL" && [[$via getTopLayer] getName] eq "M3"}]
  }
  return [expr {[[$box getTechLayer] getName] eq "M3"}]
}

if {[info exists ::env(BAND_STACKS)] && $::env(BAND_STACKS) ne "full"} {
  thin_band_stacks $::env(BAND_STACKS)
}

check_supplies -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
