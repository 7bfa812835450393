# ===========================================================================
# check_eco_slack.tcl : ECO slack at global route
# ===========================================================================

# Usage: tclsh check_eco_slack.tcl EDIT_REPORT
# The edit stage ends with the worst setup and hold slack of the patched
# layout on its global routes. Detailed routing is worth starting only when
# neither is negative.

set report [lindex $argv 0]
if {$report eq "" || ![file readable $report]} {
  puts "FAIL  eco_slack      cannot read '$report'"
  puts "eco_slack: 1 failed"
  exit 1
}

set file [open $report]
set text [read $file]
close $file

set failures 0
foreach {kind label} {max setup min hold} {
  if {![regexp "worst slack $kind (-?\[0-9.\]+)" $text -> slack]} {
    puts "FAIL  eco_slack      no worst $label slack in [file tail $report]"
    incr failures
    continue
  }
  set status [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    incr failures
  }
  puts [format "%s  eco_%-10s %8.1f ps  at least 0, global routes" $status $label $slack]
}
puts "eco_slack: $failures failed"
exit [expr {$failures > 0}]
