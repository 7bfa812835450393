# ===========================================================================
# pins.tcl : derivative port placement by edge and interface
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Ports whose names match the patterns, in bit order
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# Spreads the ports evenly along one edge between two coordinates, in order
proc place_row {names edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set layer M5; set location [list $along $floorplan::die_ury] }
      south { set layer M5; set location [list $along $floorplan::die_lly] }
      west  { set layer M4; set location [list $floorplan::die_llx $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend floorplan::pin_order [list $edge $index $name]
    incr index
  }
}

set floorplan::pin_order {}

# ---------------------------------------------------------------------------
# North edge, west to east
# ---------------------------------------------------------------------------

# Miss port over the west column, lookup port over the bank slices, with the
# clock and core reset at the middle of the edge
set centre [expr {($floorplan::die_llx + $floorplan::die_urx) / 2.0}]

place_row [concat [ports miss_valid] [ports miss_pc*] [ports miss_ready]] \
  north $floorplan::core_llx $floorplan::tier_llx
place_row [concat [ports lkp_valid] [ports lkp_pc*]] \
  north $floorplan::tier_llx [expr {$centre - 1.0}]
place_row {clk rst_n} \
  north [expr {$centre - 1.0}] [expr {$centre + 1.0}]
place_row [concat [ports lkp_resp_valid lkp_hit] [ports lkp_type*] [ports lkp_target*]] \
  north [expr {$centre + 1.0}] $floorplan::core_urx

# ---------------------------------------------------------------------------
# South edge, west to east
# ---------------------------------------------------------------------------

# L2 requests under the region buffers, whose obstructions end at M4, so
# their M5 wires pass over them. The fill bus follows in slot order under
# the predecoder's slot decoders.
place_row [concat [ports l2_req_valid l2_req_ready] [ports l2_req_tag*] [ports l2_req_addr*]] \
  south $floorplan::core_llx $floorplan::buffer_urx
place_row [concat [ports l2_fill_valid l2_fill_ready] [ports l2_fill_tag*] [ports l2_fill_data*]] \
  south $floorplan::buffer_urx $floorplan::core_urx

# ---------------------------------------------------------------------------
# West edge, north to south
# ---------------------------------------------------------------------------

# Control port by channel, its phase, then scan
set west_pins [concat \
  [ports axi_aresetn] \
  [ports axi_awvalid axi_awready] [ports axi_awaddr*] \
  [ports axi_wvalid axi_wready] [ports axi_wdata*] [ports axi_wstrb*] \
  [ports axi_bvalid axi_bready] [ports axi_bresp*] \
  [ports axi_arvalid axi_arready] [ports axi_araddr*] \
  [ports axi_rvalid axi_rready] [ports axi_rdata*] [ports axi_rresp*] \
  [ports ctl_phase] \
  [ports scan_en] [ports scan_in*] [ports scan_out*]]
# The pins stop 1 um above the region buffers, because an M4 pin beside
# a buffer would meet its obstruction.
place_row $west_pins west $floorplan::core_ury [expr {$floorplan::buffer_ury + 1.0}]

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "Port [$bterm getName] has no place on an edge."
  }
}

set order_file [open $::env(REPORTS_DIR)/pin_order.rpt w]
puts $order_file [format "%-6s %5s  %s" edge index port]
foreach entry $floorplan::pin_order {
  puts $order_file [format "%-6s %5d  %s" {*}$entry]
}
close $order_file
