# ===========================================================================
# level_above_compare.tcl : port-group slack, views against flat
# ===========================================================================

# The views may read slack above flat timing by at most this much. The model
# gives each input a lumped pin capacitance, which slows the chip's input
# driver against the flat RC net by up to about 3 ps at SS. The views carry
# that as input margins, and the allowance is kept for what the margins'
# rounding and the harness's reference latency leave.
set optimism 3.0

# The views may read slack below flat timing by at most this much, as
# before the margins were added.
set pessimism 7.0

set work    [lindex $argv 0]
set corners {slow fast}
set figures {setup_in setup_out hold_in hold_out}

set ::failures 0

proc report { passed corner group figure flat credit harness note } {
  if { !$passed } {
    incr ::failures
  }
  puts [format "%-4s  %-5s %-9s %-10s %9s %7s %9s  %s" [expr { $passed ? "PASS" : "FAIL" }] \
    $corner $group $figure $flat $credit $harness $note]
}

# A table is {group {figure slack}}, and a missing or short one is a failure
proc read_table { file_name } {
  if { ![file readable $file_name] } {
    error "cannot read $file_name"
  }
  set file [open $file_name]
  set header [split [gets $file] \t]
  if { $header ne [list group {*}$::figures] } {
    error "[file tail $file_name]: header is not group $::figures"
  }
  set table [dict create]
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != [llength $header] } {
      error "[file tail $file_name]: cannot parse '$line'"
    }
    foreach figure $::figures value [lrange $fields 1 end] {
      if { $value ne "-" && ![string is double -strict $value] } {
        error "[file tail $file_name]: '$value' is no slack"
      }
      dict set table [lindex $fields 0] $figure $value
    }
  }
  close $file
  if { [dict size $table] == 0 } {
    error "[file tail $file_name]: no groups"
  }
  return $table
}

# Flat slack is given as signed off, with the credit of the common clock
# path to the budget's reference register, and the views are held to it
# without that credit, which no chip register shares.
puts [format "%-4s  %-5s %-9s %-10s %9s %7s %9s  %s" "" corner group figure flat credit harness difference]
foreach corner $corners {
  if { [catch {
    set flat    [read_table [file join $work flat_$corner.tsv]]
    set bare    [read_table [file join $work flat_no_crpr_$corner.tsv]]
    set harness [read_table [file join $work harness_$corner.tsv]]
  } message] } {
    report 0 $corner - inputs - - - $message
    continue
  }
  dict for { group values } $flat {
    foreach figure $figures {
      set flat_slack [dict get $values $figure]
      if { ![dict exists $harness $group $figure] || ![dict exists $bare $group $figure] } {
        report 0 $corner $group $figure $flat_slack - - "group missing on one side"
        continue
      }
      set bare_slack    [dict get $bare $group $figure]
      set harness_slack [dict get $harness $group $figure]
      set slacks [list $flat_slack $bare_slack $harness_slack]
      if { $slacks eq {- - -} } {
        continue
      }
      if { "-" in $slacks } {
        report 0 $corner $group $figure $flat_slack - $harness_slack "paths on one side only"
        continue
      }
      set credit     [format %.1f [expr { $flat_slack - $bare_slack }]]
      set difference [expr { $harness_slack - $bare_slack }]
      set passed [expr { $difference <= $optimism && -$difference <= $pessimism && $harness_slack >= 0 }]
      report $passed $corner $group $figure $flat_slack $credit $harness_slack [format "%+.1f ps" $difference]
    }
  }
}

puts "level_above: $::failures failed"
exit [expr { $::failures > 0 }]
