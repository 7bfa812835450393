# ===========================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.0   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 3.0   -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays break the cut spacing of V6 and the wire rules at
# V8, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Tier macros
# ---------------------------------------------------------------------------

# The sixteen tier macros draw twice the core's power density, so their own
# grid doubles the M5 straps over them and adds M7 every 5.4 um. M5 takes
# their M4 pins. With M7 only every 21.6 um, a 16.72 um macro could lie
# between two VDD straps and drew its current sideways through M6, which
# gave 84 mV of drop at the worst macro. M6 keeps the core's 5.4 um pitch,
# because it is the only horizontal signal layer over a macro, and doubled
# straps left global routing over capacity there.
define_pdn_grid -name tier -macro -cells fakeram_256x64 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe  -grid tier -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_stripe  -grid tier -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.863
add_pdn_stripe  -grid tier -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4 -offset 1.0
add_pdn_connect -grid tier -layers {M4 M5}
add_pdn_connect -grid tier -layers {M5 M6}
add_pdn_connect -grid tier -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tier -layers {M7 M8}

# ---------------------------------------------------------------------------
# Region buffers
# ---------------------------------------------------------------------------

# Each region buffer draws about twice a tier macro's power through its two
# clock pins, and with the core's straps alone it showed the worst drop of
# the block (15.4 mV on VDD), so it gets the tier's dense grid too.
define_pdn_grid -name buffers -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe  -grid buffers -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.65
# BUFFER_GRID open_m6 halves the M6 straps over a buffer, which is the only
# horizontal layer there, and doubles M7 to keep the drop.
if {[info exists ::env(BUFFER_GRID)] && $::env(BUFFER_GRID) eq "open_m6"} {
  set buffer_m6_pitch 5.4
  set buffer_m7_pitch 2.7
} else {
  set buffer_m6_pitch 2.7
  set buffer_m7_pitch 5.4
}
add_pdn_stripe  -grid buffers -layer M6 -width 0.288 -spacing 0.096 -pitch $buffer_m6_pitch -offset 1.863
add_pdn_stripe  -grid buffers -layer M7 -width 0.544 -spacing 0.48  -pitch $buffer_m7_pitch -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}
