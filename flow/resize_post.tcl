# ===========================================================================
# resize_post.tcl : setup repair before detailed placement
# ===========================================================================

# The tier's long wires between the bank channels and the north band are
# only seen after global placement, so setup is repaired here once, ahead
# of legalisation. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -verbose

# The band's density limit serves global placement and repair. Detailed
# placement takes a partial blockage as a full one, and the band's rows hold
# fixed tap cells, so the limit goes before legalisation.
if {[info exists ::env(BAND_DENSITY)]} {
  source [file join [file dirname [info script]] geometry.tcl]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band_blockages 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && $density > 0 && $density < 100
        && [$box yMin] >= round($floorplan::buffer_ury * $dbu) - 1
        && [$box yMax] <= round($floorplan::tier_lly * $dbu) + 1} {
      odb::dbBlockage_destroy $blockage
      incr band_blockages
    }
  }
  if {$band_blockages == 0} {
    error "resize_post: no density limit found in the crossbar band"
  }
  puts "resize_post: $band_blockages density limits of the crossbar band removed"
}
