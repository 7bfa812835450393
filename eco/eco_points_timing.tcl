# ===========================================================================
# eco_points_timing.tcl : timing estimate of the patch on the placed design
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] .. scripts check_inputs.tcl]

set def         [setting CHECK_DEF ""]
set connections [setting ECO_POINTS_CONNECTIONS ""]
set report      [setting ECO_POINTS_TIMING ""]
set root        [file dirname [file dirname [file normalize [info script]]]]

read_checked_design $lefs $libs $def "" menkib_rpf
source [file join $platform setRC.tcl]
set block [ord::get_db_block]

# Patch connections
set changed 0
if { $connections ne "" } {
  set file [open $connections]
  gets $file
  while { [gets $file line] >= 0 } {
    lassign [split $line "\t"] name pin net_name
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      # The DEF keeps the bus brackets of register names escaped
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $inst eq "NULL" } {
      error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
    incr changed
  }
  close $file
}

read_sdc [file join $root constraints menkib_rpf.views.sdc]
set_propagated_clock [all_clocks]

# Both runs, with and without the patch, take wires from the placement, so
# that their difference is the patch alone
estimate_parasitics -placement

set out [open $report w]
puts $out "corner $corner, $changed pin connections changed"
close $out

set nets [get_nets -quiet eco13_*]
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 12 -endpoint_path_count 1 -format end >> $report
  if { [llength $nets] } {
    report_checks -path_delay $delay -through $nets -group_path_count 150 -endpoint_path_count 1 \
      -format end >> $report
    report_checks -path_delay $delay -through $nets -digits 1 >> $report
  }
}

# Paths to chosen endpoints
foreach name [setting ECO_POINTS_TO ""] {
  report_checks -path_delay max -to [get_pins $name] -fields {cap fanout} -digits 1 >> $report
}
