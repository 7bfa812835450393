# ===========================================================================
# spare_slack.tcl : register slack around each spare cluster
# ===========================================================================

source [file join [file dirname [info script]] check_inputs.tcl]

set def      [setting CHECK_DEF ""]
set spef     [setting CHECK_SPEF ""]
set clusters [setting SPARE_CLUSTERS ""]
set output   [setting SPARE_SLACK ""]
set reach    [setting SPARE_REACH 20.0]
set root     [file dirname [file dirname [file normalize [info script]]]]

read_checked_design $lefs $libs $def "" menkib_rpf
read_spef $spef
read_sdc [file join $root [setting VIEWS_SDC constraints/menkib_rpf.views.sdc]]
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# Cluster sites as the insertion wrote them
set sites {}
set file [open $clusters]
gets $file
while {[gets $file line] >= 0} {
  if {[llength $line] == 4} {
    lappend sites $line
  }
}
close $file
if {![llength $sites]} {
  error "no cluster in $clusters"
}

# Data pins of the registers, with their places
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set registers {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {[string match spare_* [$inst getName]] || [string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Worst setup and hold slack of the registers within reach of each cluster
set out [open $output w]
puts $out "# Register slack within $reach um of each spare cluster, corner $corner,\
  written by scripts/spare_slack.tcl"
puts $out "cluster\tgroup\tx_um\ty_um\tregisters\tworst_setup_ps\tworst_hold_ps"
foreach site $sites {
  lassign $site cluster group cx cy
  set count 0
  set setup 1e9
  set hold  1e9
  foreach register $registers {
    lassign $register x y register_setup register_hold
    if {abs($x - $cx) + abs($y - $cy) > $reach} {
      continue
    }
    incr count
    set setup [expr {min($setup, $register_setup)}]
    set hold  [expr {min($hold,  $register_hold)}]
  }
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%.1f" $cluster $group $cx $cy $count $setup $hold]
}
close $out
puts "spare_slack: [llength $sites] clusters, [llength $registers] registers, corner $corner"
