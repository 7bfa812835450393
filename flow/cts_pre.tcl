# ===========================================================================
# cts_pre.tcl : clock wires and early macro clock pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------------

# The tree is routed on M5 to M7, so it is estimated with M5's resistance
# in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# Every macro input needs 50 ps of hold, so the macro clock pins are built
# early within the skew band. The tree builder turns these pin latencies
# into skew and then removes them. The offset is set at the slow corner,
# where the tree is built. Routed, the macros came 15 to 42 ps ahead of
# the mean at SS and 4 to 28 ps at FF. At 55 ps they fell out of the 80 ps
# band of the clk domain.
set macro_clock_early -25
if {[info exists ::env(MACRO_CLOCK_EARLY)]} {
  set macro_clock_early $::env(MACRO_CLOCK_EARLY)
}
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}
if {[llength $macro_clock_pins] != 24} {
  utl::error FLW 961 "Found [llength $macro_clock_pins] macro clock pins, not 24."
}
set_clock_latency $macro_clock_early $macro_clock_pins
