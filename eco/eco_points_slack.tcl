# ===========================================================================
# eco_points_slack.tcl : slack and arrival at the release 1.3 tap pins
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] .. scripts check_inputs.tcl]

set def    [setting CHECK_DEF ""]
set spef   [setting CHECK_SPEF ""]
set pins   [setting ECO_POINTS_PINS ""]
set output [setting ECO_POINTS_SLACK ""]
set root   [file dirname [file dirname [file normalize [info script]]]]

read_checked_design $lefs $libs $def "" menkib_rpf
read_spef $spef
read_sdc [file join $root constraints menkib_rpf.views.sdc]
set_propagated_clock [all_clocks]

# Worst of rise and fall, in ps
proc worst { pin property } {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if { $value ne "" && [string is double $value] } {
      lappend values $value
    }
  }
  if { ![llength $values] } {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::max {*}$values]]
}

set file [open $pins]
set names [split [string trim [read $file]] "\n"]
close $file

set out [open $output w]
puts $out "pin\tarrival_max_ps\tslack_max_ps\tslack_min_ps"
foreach name $names {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    puts $out "$name\t-\t-\t-"
    continue
  }
  puts $out [format "%s\t%s\t%.1f\t%.1f" $name [worst $pin arrival_max] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $out
