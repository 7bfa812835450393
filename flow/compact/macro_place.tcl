# ===========================================================================
# macro_place.tcl : derivative tier and region-buffer placement
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

# Macro origins snap to the 0.048 um M4 pitch up, which puts the macros' M4
# pins on tracks. The tier macro is 875 tracks tall, so its two rows stay
# on tracks with two tracks between them.
proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Places one macro and keeps a soft blockage along its pin edge, which
# global placement leaves free for the hold buffers at those pins. The next
# 4 um hold cells at 40% density at most, because full rows there left no
# M2 and M4 for the pin wires, which then overflowed M6 over the macro's
# edge.
proc place_ram {inst x y orientation} {
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set master [$inst getMaster]
  set width  [floorplan::microns [$master getWidth]]
  set height [floorplan::microns [$master getHeight]]
  set halo 2.0
  set strip 6.0
  if {$orientation eq "MY"} {
    set region [list [expr {$x + $width}] $y [expr {$x + $width + $halo}] [expr {$y + $height}]]
    set partial [list [expr {$x + $width + $halo}] $y [expr {$x + $width + $strip}] [expr {$y + $height}]]
  } else {
    set region [list [expr {$x - $halo}] $y $x [expr {$y + $height}]]
    set partial [list [expr {$x - $strip}] $y [expr {$x - $halo}] [expr {$y + $height}]]
  }
  create_blockage -soft -region $region
  create_blockage -region $partial -max_density 40
}

# ---------------------------------------------------------------------------
# BTB tier
# ---------------------------------------------------------------------------

# Bank b is slice b from the west. Ways 0 and 1 form the upper row and ways
# 2 and 3 the lower, even ways west of the channel (mirrored, pins east) and
# odd ways east of it (pins west).
set tier_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\].*g_way\\?\[(\d+)\\?\]} [$inst getName] -> bank way]} {
    utl::error FLW 911 "Tier macro [$inst getName] has no bank and way in its name."
  }
  set slice_llx [expr {$floorplan::tier_llx + $bank * $floorplan::slice_width}]
  set y [expr {$way < 2 ? $floorplan::tier_ury - $floorplan::ram_height : $floorplan::tier_lly}]
  if {$way % 2 == 0} {
    place_ram $inst $slice_llx $y MY
  } else {
    place_ram $inst [expr {$slice_llx + $floorplan::ram_width + $floorplan::ram_channel}] $y R0
  }
  incr tier_count
}
if {$tier_count != 16} {
  utl::error FLW 912 "Found $tier_count tier macros, not 16."
}

# ---------------------------------------------------------------------------
# Region buffers
# ---------------------------------------------------------------------------

# Buffers 0 and 1 face each other in the west pair, 2 and 3 in the east
# pair. Each buffer's pins face its pair's channel.
set buffer_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {g_region_buffer\\?\[(\d+)\\?\]} [$inst getName] -> buffer]} {
    utl::error FLW 913 "Region buffer [$inst getName] has no index in its name."
  }
  set pair_llx [expr {$floorplan::buffer_llx + ($buffer / 2) * $floorplan::pair_width}]
  if {$buffer % 2 == 0} {
    place_ram $inst $pair_llx $floorplan::buffer_lly MY
  } else {
    place_ram $inst [expr {$pair_llx + $floorplan::buffer_width + $floorplan::buffer_channel}] $floorplan::buffer_lly R0
  }
  incr buffer_count
}
if {$buffer_count != 4} {
  utl::error FLW 914 "Found $buffer_count region buffers, not 4."
}

check_macros
