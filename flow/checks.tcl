# ===========================================================================
# checks.tcl : flow checks that stop the run
# ===========================================================================

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Every macro fixed inside the core, in orientation N or MY, on the
# manufacturing grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      utl::error FLW 921 "Macro $name is not fixed."
    }
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 922 "Macro $name has orientation [$inst getOrient]."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 923 "Macro $name lies outside the core."
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      utl::error FLW 924 "Macro $name is off the manufacturing grid."
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 925 "Macros $name and $other overlap."
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Every supply pin on its net, and each net connected from its block pins
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 931 "$open supply pins are not connected."
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Reads the flow's SDC again with queries that fail on a name that matches
# nothing, then fails on any gap that check_setup finds.
proc check_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {source $::env(FLOW_SDC_FILE)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$failed} {
    utl::error FLW 941 "Constraint error: $message"
  }

  set report $::env(REPORTS_DIR)/check_setup.rpt
  check_setup -verbose > $report
  set gaps [open $report]
  set text [read $gaps]
  close $gaps
  if {[regexp -nocase {warning} $text]} {
    puts $text
    utl::error FLW 942 "check_setup found gaps in the constraints, see $report."
  }
}
