# ===========================================================================
# geometry.tcl : floorplan regions of the area-reduced derivative
# ===========================================================================

# The flow sources its hooks inside a procedure, so the regions live in a
# namespace of their own, where procedures find them too.
namespace eval floorplan {

  proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
  }

  # -------------------------------------------------------------------------
  # Die and core
  # -------------------------------------------------------------------------

  variable block [ord::get_db_block]
  variable die   [$block getDieArea]
  variable core  [$block getCoreArea]

  variable die_llx  [microns [$die xMin]]
  variable die_lly  [microns [$die yMin]]
  variable die_urx  [microns [$die xMax]]
  variable die_ury  [microns [$die yMax]]
  variable core_llx [microns [$core xMin]]
  variable core_lly [microns [$core yMin]]
  variable core_urx [microns [$core xMax]]
  variable core_ury [microns [$core yMax]]

  # -------------------------------------------------------------------------
  # BTB tier
  # -------------------------------------------------------------------------

  # Four bank slices in the north-east corner under the north band, with
  # the architecture's narrowest channel. Rows stop 1 um short of a macro,
  # so a 16 um channel keeps rows of 14 um, which still take a tap.
  variable tier_master [[ord::get_db] findMaster fakeram_256x64]
  variable ram_width   [microns [$tier_master getWidth]]
  variable ram_height  [microns [$tier_master getHeight]]
  variable ram_channel 16.0
  variable north_band  10.8

  # Two M4 tracks between the macro rows, for the lowest pin of the upper
  # macro and the spacing of the two obstructions
  variable ram_row_gap 0.096

  variable slice_width [expr {2 * $ram_width + $ram_channel}]
  variable tier_llx    [expr {$core_urx - 4 * $slice_width}]
  variable tier_ury    [expr {$core_ury - $north_band}]
  variable tier_lly    [expr {$tier_ury - 2 * $ram_height - $ram_row_gap}]

  # -------------------------------------------------------------------------
  # Region buffers
  # -------------------------------------------------------------------------

  # Two facing pairs side by side in the south-west corner, out of the span
  # under the tier. Their tops stand 12 rows below the tier, so that the
  # lowest VDD and VSS bump rows (20 and 40 um) both cross them, as in
  # release 1.4. On the core's south edge, with VSS fed only from 40 um,
  # they dropped 2.81% on VSS.
  variable buffer_master  [[ord::get_db] findMaster fakeregfile_64x64]
  variable buffer_width   [microns [$buffer_master getWidth]]
  variable buffer_height  [microns [$buffer_master getHeight]]
  variable buffer_channel 16.0

  variable pair_width  [expr {2 * $buffer_width + $buffer_channel}]
  variable buffer_llx  $core_llx
  variable buffer_urx  [expr {$core_llx + 2 * $pair_width}]
  variable buffer_ury  [expr {$tier_lly - 12 * 0.27}]
  variable buffer_lly  [expr {$buffer_ury - $buffer_height}]
}
