# ===========================================================================
# route_repair.tcl : timing repair on extracted routes
# ===========================================================================

# Global-route estimates put the scan links' clock skew about 10 ps off the
# extracted figure, which left hold at FF within 1 ps of zero. Setup and
# hold are repaired again on extracted wires, rerouting what changes. The
# hold margin of 14 ps keeps the fast corner at release 1.0's 12.4 ps in
# sign-off, which read hold up to 1.3 ps lower than this extraction (an
# aim of 11 ps ended at 12.8 ps here and 11.5 ps there).

# With the decap in place every round of this repair was undone by its
# own legalization (DPL-0002, a gap of one site that it could not fill,
# and DPL-0050 with decap of one flavour). The decap is therefore lifted
# for the repair and put back on its sites, except where a new cell now
# stands. It has no signal pin, so no route changes.
set block [ord::get_db_block]
set decap_sites {}
foreach inst [$block getInsts] {
  if {[string match decap_* [$inst getName]]} {
    lappend decap_sites [list [$inst getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

repair_routed_timing \
  -setup_margin 35 \
  -hold_margin  14 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Cells of the rows, to find the decap sites that the repair took
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array unset row_cells
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend row_cells($y) [list [$box xMin] [$box xMax]]
  }
}

set restored 0
set dropped  0
foreach site $decap_sites {
  lassign $site name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[info exists row_cells($y)]} {
    foreach cell $row_cells($y) {
      if {[lindex $cell 0] < $x1 && [lindex $cell 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr restored
}
global_connect
puts "Decap after repair: $restored cells back on their sites, $dropped sites taken by repair."
