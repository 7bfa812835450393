# ===========================================================================
# cts_post.tcl : clock rules, port budgets and repair after the tree
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock routing rule
# ---------------------------------------------------------------------------

# Nets between tree buffers get double spacing on M7, where they run
# longest. The nets at the registers keep the default rule. With double
# spacing on M5 to M7, on the trunks alone or on every clock net, the
# routed skew of the core flops came to 95 to 100 ps, against 42 to 56 ps
# with the rule on M7 alone.
create_ndr -name clock_spacing -spacing {M7 *2}
set trunk_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![regexp {^(BUF|INV)} [$master getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr trunk_count
  }
}
if {!$trunk_count} {
  utl::error FLW 962 "No clock trunk nets found for the routing rule."
}
puts "Routing rule clock_spacing on $trunk_count clock trunk nets."

# ---------------------------------------------------------------------------
# Output port buffers
# ---------------------------------------------------------------------------

# The scan outputs are stitched to their chains after the placer buffers
# the ports, so a chain's last flop can drive its port directly. Every
# output port without a buffer gets one here, ahead of repair.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [regexp {^BUF} [$master getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "Buffers added at $port_buffers output ports."

# ---------------------------------------------------------------------------
# Scan input buffers
# ---------------------------------------------------------------------------

# The scan inputs are stitched to their chains after the placer buffers the
# ports as well, so a scan input can drive the first flop of its chain, or
# a repair cell before it, over 100 um of wire. The timing views give such a
# net as one lumped capacitance at the pin, which read scan_in[12] of the
# derivative 10.8 ps late at SS against flat timing (run s38). Where the
# settings ask for it, each scan input gets a buffer at its pin, which then
# drives the wire.
set scan_buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![info exists ::env(SCAN_INPUT_BUFFERS)] || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -location [list $x $y] -buffer_name scan_in_buffer -net_name scan_in_net
  incr scan_buffers
}
if {[info exists ::env(SCAN_INPUT_BUFFERS)] && $scan_buffers != 16} {
  utl::error FLW 963 "Found $scan_buffers scan inputs, not 16."
}
puts "Buffers added at $scan_buffers scan inputs."

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again against the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, both loaded
repair_timing_helper

# Faster flavors on the late paths, in a grade that sets a margin for them
if {[info exists ::env(VT_SETUP_MARGIN)]} {
  set ::env(VT_REPORT) $::env(REPORTS_DIR)/4_cts_vt_assign.rpt
  set ::env(VT_STAGE)  "after clock-tree repair"
  source [file join [file dirname [info script]] vt_assign.tcl]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set timing $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_latency                        >  $timing
report_worst_slack -max -digits 1           >> $timing
report_tns -digits 1                        >> $timing
report_worst_slack -min -digits 1           >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing

write_def $::env(RESULTS_DIR)/4_cts.def
