# ===========================================================================
# synth.tcl : flat synthesis of menkib_rpf
# ===========================================================================

# Words: project root, the folder for the netlist and its reports, and the
# functional constraints of the speed grade
lassign $argv root out sdc
file mkdir $out
set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT first, so flops and clock buffers take LVT, then RVT. SLVT joins only
# if timing needs it. The macros' views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavors {LVT RVT}
set libs {}
foreach flavor $flavors {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libs

# Scan flops and clock gates are placed by the flow and the RTL only.
# DFFHQx4 has no scan twin, so every register must map to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the sign-off RTL
# check and the equivalence check pair them one to one.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Units stay apart only in name, so that cells can be counted by unit;
# logic is still optimised across their borders.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources {}
set list [open $root/rtl/rtl.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
    lappend sources $root/$line
  }
}
close $list
read_rtl -top menkib_rpf {*}$sources

set ::env(SCAN_ENABLE_FREE) 1
read_sdc -read_dir /opt/signoff $sdc

# Every clock gate of the RTL stays, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*} *]

# Synthesis aims 5% late of the layout's own derate, to leave room for the
# wires and buffers that its estimate misses.
set_timing_derate -late 1.10 -cell_delay

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out/stages
write_netlist -flat -paths $out/menkib_rpf.v

report_results      > $out/results.rpt
report_cell_usage   > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt

# ---------------------------------------------------------------------------
# Cells and area by unit
# ---------------------------------------------------------------------------

set count {}
set area {}
foreach cell [get_cells -hierarchical *] {
  set unit [lindex [split [get_full_name $cell] ./] 0]
  if {[get_property $cell is_macro]} {
    set unit macros
  } elseif {![string match u_* $unit]} {
    set unit top
  }
  if {![dict exists $count $unit]} {
    dict set count $unit 0
    dict set area $unit 0.0
  }
  dict incr count $unit
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}

set report [open $out/units.rpt w]
puts $report [format "%-14s %8s %12s" unit cells area_um2]
set cells 0
set cell_area 0.0
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-14s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
  if {$unit ne "macros"} {
    incr cells [dict get $count $unit]
    set cell_area [expr {$cell_area + [dict get $area $unit]}]
  }
}
puts $report [format "%-14s %8d %12.1f" "standard cells" $cells $cell_area]
close $report
