# ===========================================================================
# geometry.tcl : floorplan regions shared by pins and macros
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

  # Four bank slices fill the north-east corner under the north band. A
  # slice is two rows of two tier macros whose pin edges face a channel.
  variable tier_master [[ord::get_db] findMaster fakeram_256x64]
  variable ram_width   [microns [$tier_master getWidth]]
  variable ram_height  [microns [$tier_master getHeight]]
  variable ram_channel 18.0
  variable north_band  10.8

  # The lowest pin of a tier macro lies 0.048 um above its edge, short of
  # the 0.072 um that M4 needs beside the wide obstruction of a macro below
  # it, and the two obstructions need that much between them too. Two M4
  # tracks between the rows give both.
  variable ram_row_gap 0.096

  variable slice_width [expr {2 * $ram_width + $ram_channel}]
  variable tier_llx    [expr {$core_urx - 4 * $slice_width}]
  variable tier_ury    [expr {$core_ury - $north_band}]
  variable tier_lly    [expr {$tier_ury - 2 * $ram_height - $ram_row_gap}]

  # -------------------------------------------------------------------------
  # Region buffers
  # -------------------------------------------------------------------------

  # Two facing pairs under the tier, below the installer's bank crossbar.
  # The band is 14.04 um tall, because at 8.64 um the lane words that pass
  # the inner buffer of each pair overflowed it.
  variable buffer_master  [[ord::get_db] findMaster fakeregfile_64x64]
  variable buffer_width   [microns [$buffer_master getWidth]]
  variable buffer_height  [microns [$buffer_master getHeight]]
  variable buffer_channel 18.0
  variable crossbar_band  14.04

  variable buffer_ury [expr {$tier_lly - $crossbar_band}]
  variable buffer_lly [expr {$buffer_ury - $buffer_height}]
}
