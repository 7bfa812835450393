# ===========================================================================
# spare_cells.tcl : spare-cell clusters for later metal-only ECOs
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Cluster content
# ---------------------------------------------------------------------------

# Cell kind, master and count of one cluster. Every input is tied low by a
# tie cell of its own, so an ECO that takes one spare edits no net of
# another. The kinds that a register with an enable and a reset takes
# (AOI22, inverters, AND2 or OR2) come twice or more, so that one cluster
# holds a whole new state bit.
set spare_mix {
  inv    INVx2_ASAP7_75t_L    4
  buf    BUFx4f_ASAP7_75t_L   1
  buf2   BUFx2_ASAP7_75t_L    2
  nand2  NAND2x1_ASAP7_75t_L  2
  nor2   NOR2x1_ASAP7_75t_L   2
  nand3  NAND3x1_ASAP7_75t_L  1
  nor3   NOR3x1_ASAP7_75t_L   1
  aoi21  AOI21x1_ASAP7_75t_L  1
  oai21  OAI21x1_ASAP7_75t_L  1
  aoi22  AOI22x1_ASAP7_75t_L  2
  oai22  OAI22x1_ASAP7_75t_L  1
  xor2   XOR2x1_ASAP7_75t_L   1
  xnor2  XNOR2x1_ASAP7_75t_L  1
  and2   AND2x2_ASAP7_75t_L   2
  or2    OR2x2_ASAP7_75t_L    2
  flop   SDFHx1_ASAP7_75t_R   2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------

# Registers of the logic where a change of function is most likely get
# clusters at a 20 um pitch, those of the installer's arbitration, whose
# paths have the least slack, at 10 um, and the rest of the core at 40 um
# (block specification, section 9.4). Group, tile pitch, registers a tile
# needs, and register names.
set focus_groups {
  control   20.0 8 {u_ctl_regs.* u_counters.*}
  tracker   20.0 8 {u_tracker.in_use* u_tracker.miss_* u_tracker.order_* u_tracker.done_*}
  lookup    20.0 8 {u_lookup.r2_* u_lookup.r3_* u_lookup.g_compare* u_installer.match_*
                    u_installer.pending_*}
  installer 10.0 4 {u_installer.candidate_* u_installer.queue_* u_installer.group_*}
}
set ::spare_focus_pitch    20.0
set base_pitch     40.0
set macro_margin   3.0

set core [$block getCoreArea]
set ::spare_core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_margin}] \
                              [expr {[$box yMin] / double($dbu) - $macro_margin}] \
                              [expr {[$box xMax] / double($dbu) + $macro_margin}] \
                              [expr {[$box yMax] / double($dbu) + $macro_margin}]]
  }
}

# A site off every macro and its margin, moved to the nearest free edge
# when it falls on one. Returns an empty list for a site with no free
# point within one focus pitch.
proc spare_free_site {x y} {
  lassign $::spare_core_box core_x0 core_y0 core_x1 core_y1
  set candidates [list [list $x $y]]
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set candidates [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]]
      break
    }
  }
  set best {}
  set best_distance 1e9
  foreach point $candidates {
    lassign $point px py
    if {$px < $core_x0 + 1 || $px > $core_x1 - 1 || $py < $core_y0 + 1 || $py > $core_y1 - 1} {
      continue
    }
    set inside 0
    foreach box $::spare_macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 - 0.01 && $px < $x1 + 0.01 && $py > $y0 - 0.01 && $py < $y1 + 0.01 &&
          !($px == $x0 || $px == $x1 || $py == $y0 || $py == $y1)} {
        set inside 1
      }
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {!$inside && $distance < $best_distance && $distance <= $::spare_focus_pitch} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Focus clusters at the register centroid of each 20 um tile that holds
# enough registers of a group
set sites {}
foreach {group pitch minimum patterns} $focus_groups {
  array unset tile_sum
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set x [expr {$ix / double($dbu)}]
    set y [expr {$iy / double($dbu)}]
    set key "[expr {int($x / $pitch)}],[expr {int($y / $pitch)}]"
    if {![info exists tile_sum($key)]} {
      set tile_sum($key) {0 0.0 0.0}
    }
    lassign $tile_sum($key) count sum_x sum_y
    set tile_sum($key) [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  foreach key [lsort [array names tile_sum]] {
    lassign $tile_sum($key) count sum_x sum_y
    if {$count < $minimum} {
      continue
    }
    set site [spare_free_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {[llength $site]} {
      lappend sites [list $group {*}$site]
    }
  }
}

# Base grid, each point skipped where a cluster lies within half the pitch
# or where no register lies within that reach
set register_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] ix iy
    lappend register_places [list [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
  }
}
lassign $::spare_core_box core_x0 core_y0 core_x1 core_y1
for {set y [expr {$core_y0 + $base_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $base_pitch}]} {
  for {set x [expr {$core_x0 + $base_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $base_pitch}]} {
    set site [spare_free_site $x $y]
    if {![llength $site]} {
      continue
    }
    lassign $site sx sy
    set near 0
    foreach other $sites {
      lassign $other other_group ox oy
      if {abs($ox - $sx) + abs($oy - $sy) < $base_pitch / 2} {
        set near 1
      }
    }
    set registers 0
    foreach register $register_places {
      lassign $register rx ry
      if {abs($rx - $sx) + abs($ry - $sy) <= $base_pitch / 2} {
        incr registers
      }
    }
    if {!$near && $registers > 0} {
      lappend sites [list base $sx $sy]
    }
  }
}

# ---------------------------------------------------------------------------
# Clocks of the spare flops
# ---------------------------------------------------------------------------

# Core clusters clock both flops from clk. A control cluster clocks one
# from ctl_clk, the output of the divider's clock gate.
set clk_net [[$block findBTerm clk] getNet]
set ctl_clk_net "NULL"
foreach inst [$block getInsts] {
  if {[string match u_divider* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set ctl_clk_net [[$inst findITerm GCLK] getNet]
  }
}
if {$clk_net eq "NULL" || $ctl_clk_net eq "NULL"} {
  utl::error FLW 971 "Spare flops: clk or ctl_clk net not found."
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

set spare_count 0
set tie_count   0
set cluster     0
set spare_insts {}
set spare_report [open $::env(REPORTS_DIR)/3_spare_clusters.rpt w]
puts $spare_report [format "%-8s %-10s %9s %9s" cluster group x_um y_um]

foreach site $sites {
  lassign $site group x y
  set cluster_name [format "c%02d" $cluster]
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  puts $spare_report [format "%-8s %-10s %9.2f %9.2f" $cluster_name $group $x $y]

  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 972 "Spare master $master_name not found."
    }
    for {set index 0} {$index < $count} {incr index} {
      set name "spare_${cluster_name}_${kind}_$index"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      incr spare_count

      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
      [$tie findITerm L] connect $tie_net
      incr tie_count

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          if {$group eq "control" && $index == 1} {
            $iterm connect $ctl_clk_net
          } else {
            $iterm connect $clk_net
          }
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $tie_net setDoNotTouch 1
      $tie setDoNotTouch 1
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  incr cluster
}
close $spare_report

global_connect
puts "Spare cells: $spare_count in $cluster clusters, $tie_count tie cells."
