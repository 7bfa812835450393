# ===========================================================================
# gap_report.tcl : failing endpoints of a routed layout by path group
# ===========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

# check_inputs.tcl reads its corner from CHECK_CORNER, which follows the
# corner here
proc gap_setting { name default } {
  expr { [info exists ::env($name)] && $::env($name) != "" ? $::env($name) : $default }
}
set ::env(CHECK_CORNER) [gap_setting GAP_CORNER SS]
source [file join [file dirname [info script]] check_inputs.tcl]

# The kit's libraries of the corner (nldm_2*), without the placeholder
# flops of nldm_FAKE that check_inputs.tcl also finds, and the macros
set libs [lsearch -all -inline -regexp $libs {_nldm_2[^/]*$|/fake(ram|regfile)_[^/]*\.lib$}]

proc path_setting { name default } {
  file normalize [setting $name [file join $::root $default]]
}

set design_file [path_setting GAP_ODB  build/flow/results/asap7/menkib_rpf/base/6_final.odb]
set spef        [path_setting GAP_SPEF build/views/menkib_rpf.spef]
set sdc         [path_setting GAP_SDC  constraints/menkib_rpf_1ghz.func.sdc]
set work        [path_setting GAP_WORK build/gap]
set top         [setting GAP_TOP menkib_rpf]
set path_count  [setting GAP_PATHS 3]
# GAP_JOINT_INPUTS 1 times the inputs of a gate that one signal drives as
# switching together, the layout tool's own default. The sign-off's timer
# does not, and neither does this report unless asked.
set ::joint     [setting GAP_JOINT_INPUTS 0]

# Path collection bound; a sweep that reaches it is refused as cut short
set path_cap 10000000

# Port groups, by the port's name, in this order
set port_groups {
  lookup   {lkp_*}
  miss     {miss_*}
  l2       {l2_*}
  control  {axi_*}
  other    {ctl_phase rst_n scan_*}
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc fail { message } {
  error $message
}

proc plain { name } {
  string map { \\ "" } $name
}

# A time from the timer in ps, refused unless it is a finite number
proc ps { value what } {
  if { ![string is double -strict $value] || abs($value) > 1e9 } {
    fail "no finite value for $what (got '$value')"
  }
  expr { $value * [sta::unit_scale time] / 1e-12 }
}

proc fmt { value } {
  format %.1f $value
}

# Output of one command, given as a list of values; the timer swallows the
# command's errors here, so callers check what comes back
proc capture { command } {
  with_output_to_variable text $command
  return $text
}

# Instance of a pin's full name; empty for a port
proc pin_instance { name } {
  set slash [string last / $name]
  expr { $slash < 0 ? "" : [string range $name 0 [expr { $slash - 1 }]] }
}

proc port_group { port } {
  regsub {\[[0-9]+\]$} $port {} base
  foreach { group patterns } $::port_groups {
    foreach pattern $patterns {
      if { [string match $pattern $base] } {
        return $group
      }
    }
  }
  return unlisted
}

# One group for an endpoint's worst path, first rule that holds:
# start port, end port, start at a macro, end at a macro, end at a clock
# gate's enable, else the unit of the endpoint's instance
proc classify { start end } {
  set start_inst [pin_instance $start]
  set end_inst   [pin_instance $end]
  if { $start_inst eq "" } {
    return in_[port_group $start]
  }
  if { $end_inst eq "" } {
    return out_[port_group $end]
  }
  if { [dict exists $::macros $start_inst] } {
    return macro_read
  }
  if { [dict exists $::macros $end_inst] } {
    return macro_write
  }
  if { [dict exists $::gates $end_inst] && [file tail $end] in { ENA SE } } {
    return gate_enable
  }
  set dot [string first . $end_inst]
  if { $dot < 0 } {
    return unit_top
  }
  return unit_[string range $end_inst 0 [expr { $dot - 1 }]]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

proc load_design {} {
  global corner libs lefs design_file spef sdc top joint

  if { [info exists ::env(SCAN_ENABLE_FREE)] } {
    fail "SCAN_ENABLE_FREE is set, which frees scan_en from case analysis; unset it for the func mode as signed off"
  }
  if { $corner ni { SS TT FF } } {
    fail "GAP_CORNER is SS, TT or FF, not '$corner'"
  }
  # Every flavour and family of the corner, and nothing of another corner
  set cells [lsearch -all -inline -not -glob $libs *fake*]
  foreach flavour { RVT LVT SLVT } {
    foreach family { AO INVBUF OA SEQ SIMPLE } {
      if { [lsearch -glob $cells *_${family}_${flavour}_${corner}_*] < 0 } {
        fail "no ${family} ${flavour} Liberty of corner $corner among the libraries"
      }
    }
  }
  foreach lib $cells {
    if { ![string match *_${corner}_* [file tail $lib]] } {
      fail "library [file tail $lib] is not of corner $corner"
    }
  }
  foreach file [list $design_file $spef $sdc] {
    if { ![file isfile $file] || ![file readable $file] } {
      fail "cannot read $file"
    }
  }

  if { [string match *.def $design_file] } {
    read_checked_design $lefs $libs $design_file "" $top
  } else {
    foreach lib $libs {
      if { ![file readable $lib] } {
        fail "cannot read $lib"
      }
      read_liberty $lib
    }
    if { [catch { read_db $design_file } message] } {
      fail "cannot read [file tail $design_file]: $message (a tool that reads an older database can be given the .def)"
    }
  }
  if { [llength [get_ports -quiet clk]] != 1 || [llength [get_cells -quiet *]] == 0 } {
    fail "[file tail $design_file] holds no $top with a clk port"
  }

  # Inputs of a gate that carry one signal, by the timer's own setting
  if { [catch { source [file join $::root tools gap_timer.tcl] } message] } {
    fail $message
  }

  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Loaded nets that the SPEF left without parasitics
proc check_parasitics {} {
  set text [capture { report_parasitic_annotation -report_unannotated }]
  if { ![regexp {Found ([0-9]+) unannotated drivers} $text -> count] } {
    fail "report_parasitic_annotation gave no count"
  }
  set loaded {}
  set listing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if { [string match "Found * unannotated drivers." $name] } {
      set listing 1
      continue
    }
    if { [string match "Found *" $name] } {
      set listing 0
    }
    if { !$listing || $name eq "" } {
      continue
    }
    set object [get_pins -quiet $name]
    if { [llength $object] } {
      # An unconnected pin has no net, which a timer may give as NULL
      set net [get_nets -quiet -of_objects $object]
      if { [llength $net] == 0 || $net eq "NULL" } {
        continue
      }
    } elseif { [llength [get_ports -quiet $name]] } {
      # A port's net, which not every timer finds from the port, has its name
      set net [get_nets -quiet $name]
      if { [llength $net] != 1 || [plain $name] ni
           [lmap port [get_ports -quiet -of_objects $net] { plain [get_full_name $port] }] } {
        fail "no net of port $name"
      }
    } else {
      fail "unannotated driver $name not found in the design"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outs  [get_ports -quiet -of_objects $net -filter "direction == output"]
    if { [llength $loads] + [llength $outs] > 0 } {
      lappend loaded $name
    }
  }
  if { [llength $loaded] } {
    fail "[llength $loaded] loaded drivers have no parasitics in [file tail $::spef]: [lrange $loaded 0 4]"
  }
  return $count
}

# The port budgets must count from the built tree: a reference pin on each
# clock, and scan_en held at 0
proc check_constraints {} {
  set lines {}
  foreach name { clk ctl_clk } {
    set clock [get_clocks -quiet $name]
    if { [llength $clock] != 1 } {
      fail "[file tail $::sdc] makes no clock $name"
    }
    set period [ps [get_property $clock period] "period of $name"]
    if { [info commands at_mean_arrival] eq "" } {
      fail "[file tail $::sdc] does not read the port-budget helper (at_mean_arrival)"
    }
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      fail "port budgets on $name count from the ideal edge, not the built tree: at_mean_arrival gave '$words'"
    }
    set pin [lindex $words [expr { $at + 1 }]]
    set latency [ps [get_property $pin arrival_max_rise] "arrival at the reference pin of $name"]
    lappend lines [format "clock %-8s period %7.1f ps, port budgets from %s at %.1f ps" \
      $name $period [plain [get_full_name $pin]] $latency]
  }
  # What the SDC made of it, from the constraints as the timer holds them:
  # every port but clk has a late delay, each with a reference pin
  set written [file join $::work .gap_${::corner}_constraints.sdc]
  write_sdc $written
  set channel [open $written]
  set delays [dict create]
  set plain_delays {}
  while { [gets $channel line] >= 0 } {
    if { ![regexp {^set_(input|output)_delay } $line] } {
      continue
    }
    if { ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]
         && ![regexp {\[get_ports ([^\s\{\}]+)\]\s*$} $line -> port] } {
      fail "cannot read the port of: $line"
    }
    if { ![regexp -- {-reference_pin } $line] } {
      lappend plain_delays $port
    }
    # A delay without -max or -min is both
    if { [regexp -- { -max } $line] || ![regexp -- { -min } $line] } {
      dict set delays $port 1
    }
  }
  close $channel
  file delete $written
  if { [llength $plain_delays] } {
    fail "[llength $plain_delays] port delays count from the ideal clock edge, not from the built tree: [lrange [lsort -unique $plain_delays] 0 4]"
  }
  set missing {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [plain [get_full_name $port]]
    if { ![dict exists $delays $name] } {
      lappend missing $name
    }
  }
  if { [llength $missing] } {
    fail "[llength $missing] ports have no late delay: [lrange $missing 0 4]"
  }
  lappend lines "port delays: [dict size $delays] ports, every one from a reference pin"

  set text [capture [list report_constant [get_ports scan_en]]]
  if { ![regexp {case=0} $text] } {
    fail "scan_en is not held at 0 by case analysis: [string trim $text]"
  }
  lappend lines "scan_en held at 0 by case analysis"
  return $lines
}

proc cell_names { filter } {
  set found [dict create]
  foreach cell [get_cells -quiet -filter $filter *] {
    dict set found [plain [get_full_name $cell]] [get_property $cell ref_name]
  }
  return $found
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# {endpoint {slack start}} of every timed endpoint's worst path
proc sweep { delay args } {
  set paths [find_timing_paths -path_delay $delay -group_path_count $::path_cap \
    -endpoint_path_count 1 {*}$args]
  if { [llength $paths] >= $::path_cap } {
    fail "the $delay sweep reached its bound of $::path_cap paths"
  }
  set found [dict create]
  foreach path $paths {
    set end   [plain [get_full_name [get_property $path endpoint]]]
    set start [plain [get_full_name [get_property $path startpoint]]]
    set slack [ps [get_property $path slack] "slack at $end"]
    if { ![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0] } {
      dict set found $end [list $slack $start]
    }
  }
  return $found
}

# Table rows {group endpoints negative worst tns worst_start worst_end},
# worst group first, and the negative endpoints as {slack group end start}
proc group_table { endpoints } {
  set groups [dict create]
  set negative {}
  dict for { end entry } $endpoints {
    lassign $entry slack start
    set group [classify $start $end]
    if { ![dict exists $groups $group] } {
      dict set groups $group [list 0 0 $slack 0.0 $start $end]
    }
    lassign [dict get $groups $group] count failing worst tns worst_start worst_end
    incr count
    if { $slack < 0 } {
      incr failing
      set tns [expr { $tns + $slack }]
      lappend negative [list $slack $group $end $start]
    }
    if { $slack < $worst } {
      lassign [list $slack $start $end] worst worst_start worst_end
    }
    dict set groups $group [list $count $failing $worst $tns $worst_start $worst_end]
  }
  set rows {}
  dict for { group values } $groups {
    lappend rows [list $group {*}$values]
  }
  list [lsort -real -index 3 $rows] [lsort -real -index 0 $negative]
}

# The sweep against the timer's own figures: worst slack, total negative
# slack and a second query of the negative endpoints alone
proc cross_check { delay endpoints rows negative } {
  set side [expr { $delay eq "max" ? "-max" : "-min" }]
  set worst [ps [sta::worst_slack $side] "worst $delay slack"]
  set tns   [ps [sta::total_negative_slack $side] "total negative $delay slack"]
  set swept_worst [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]]
  set swept_tns   [tcl::mathop::+ 0.0 {*}[lmap row $rows { lindex $row 4 }]]
  if { abs($worst - $swept_worst) > 0.01 } {
    fail "$delay sweep: worst slack [fmt $swept_worst] ps, the timer's [fmt $worst] ps"
  }
  # The timer adds its total in single precision, which drifts by some
  # 1e-5 of the sum over a thousand endpoints; the count check below
  # catches a missing endpoint of any slack
  if { abs($tns - $swept_tns) > 0.05 + 2e-5 * abs($tns) } {
    fail "$delay sweep: total negative slack [fmt $swept_tns] ps, the timer's [fmt $tns] ps"
  }
  set second [dict filter [sweep $delay -slack_max 0] script { end entry } { expr { [lindex $entry 0] < 0 } }]
  if { [dict size $second] != [llength $negative] } {
    fail "$delay sweep: [llength $negative] negative endpoints, -slack_max 0 finds [dict size $second]"
  }
  list $worst $tns
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

proc report_path { args } {
  set text [capture [list report_checks {*}$args -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2]]
  if { ![regexp {Startpoint:} $text] } {
    fail "report_checks $args found no path"
  }
  return $text
}

# Stages of a path from its report with input pins: launch latency, the
# start (clock to output or input delay), cells, wires, the largest stage,
# the capture side. A breakdown that does not add up to the arrival is
# said so, never given.
proc stage_summary { delay args } {
  set text [capture [list report_checks {*}$args -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3]]
  set lines [split $text \n]
  set arrival_at [lsearch -regexp $lines {data arrival time}]
  set required_at [lsearch -regexp $lines {data required time}]
  if { $arrival_at < 0 || $required_at < 0 } {
    return "stages: not read from the report"
  }
  set number {-?[0-9]+\.[0-9]+}
  set rows {}
  foreach line [lrange $lines 0 $arrival_at] {
    if { [regexp "^\\s*(?:(\[0-9\]+)\\s+($number)\\s+)?($number)\\s+($number)\\s+($number)\\s+(\[\\^v\])\\s+(\\S+)\\s*(?:\\((\\S+)\\))?" \
          $line -> fanout cap slew stage time edge pin cell] } {
      lappend rows [list pin $fanout $stage $time $pin $cell]
    } elseif { [regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(.*\\S)\\s*$" $line -> stage time label] } {
      lappend rows [list label {} $stage $time $label {}]
    }
  }
  # The data path starts at the pin after the last clock pin, or at the
  # input port after the external delay
  set start -1
  for { set i 0 } { $i < [llength $rows] } { incr i } {
    lassign [lindex $rows $i] kind fanout stage time name cell
    if { $kind eq "label" && [string match "input external delay" $name] } {
      set start [expr { $i + 1 }]
      set launch [expr { $time - $stage }]
      set first [expr { $stage }]
      set first_name "input delay"
      break
    }
  }
  if { $start < 0 } {
    # A register's clock pin, then its output: the first output pin of
    # the start instance
    set start_inst [lindex [regexp -inline {Startpoint: (\S+)} $text] 1]
    for { set i 1 } { $i < [llength $rows] } { incr i } {
      lassign [lindex $rows $i] kind fanout stage time name cell
      if { $kind eq "pin" && $fanout ne "" && [pin_instance $name] eq $start_inst
           && [lindex $rows $i-1 0] eq "pin" && [pin_instance [lindex $rows $i-1 4]] eq $start_inst } {
        set launch [lindex $rows $i-1 3]
        set start $i
        break
      }
    }
    if { $start < 0 } {
      return "stages: data path start not found in the report"
    }
    set first [lindex $rows $start 2]
    set first_name "[lindex $rows $start 5] clock to output"
    incr start
  }
  set cells 0.0
  set wires 0.0
  set count 0
  set adders 0
  set largest {0.0 - -}
  set arrival [lindex $rows end 3]
  foreach row [lrange $rows $start end] {
    lassign $row kind fanout stage time name cell
    if { $kind ne "pin" } {
      continue
    }
    if { $fanout eq "" } {
      set wires [expr { $wires + $stage }]
    } else {
      set cells [expr { $cells + $stage }]
      incr count
      if { [string match {[FH]Ax*} $cell] } {
        incr adders
      }
      if { $stage > [lindex $largest 0] } {
        set largest [list $stage $cell $fanout]
      }
    }
  }
  if { abs($launch + $first + $cells + $wires - $arrival) > 0.05 } {
    return "stages: parts do not add up to the arrival"
  }
  # Capture: edge, clock latency at the last pin, then the checks
  set edge {}
  set latency {}
  set terms {}
  foreach line [lrange $lines $arrival_at+1 $required_at] {
    if { [regexp "^\\s*(?:\[0-9\]+\\s+$number\\s+)?(?:$number\\s+)?($number)\\s+($number)\\s+(\[\\^v\])\\s+\\S+" $line -> stage time] } {
      set latency [expr { $time - $edge }]
    } elseif { [regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(.*\\S)\\s*$" $line -> stage time label] } {
      if { [regexp {^clock \S+ \((rise|fall) edge\)} $label] } {
        set edge $time
      } elseif { $label ni { "clock source latency" "data required time" } } {
        lappend terms "[string map {"library " "" "clock " ""} $label] [fmt $stage]"
      }
    }
  }
  set summary [format "stages: launch clock %s + %s %s + %d cells %s + wires %s = %s; capture clock %s; %s; largest stage %s %s (fanout %s)" \
    [fmt $launch] $first_name [fmt $first] $count [fmt $cells] [fmt $wires] [fmt $arrival] \
    [expr { $latency eq "" ? "-" : [fmt $latency] }] [join $terms ", "] \
    [lindex $largest 1] [fmt [lindex $largest 0]] [lindex $largest 2]]
  if { $adders } {
    append summary ", $adders adder cells"
  }
  return $summary
}

# ---------------------------------------------------------------------------
# Named paths
# ---------------------------------------------------------------------------

proc objects { kind pattern } {
  set found [get_$kind -quiet $pattern]
  if { [llength $found] == 0 } {
    fail "no $kind match $pattern"
  }
  return $found
}

# Worst slack and paths between two sets, failing on no path
proc named_paths { delay from through to } {
  set options [list -path_delay $delay -group_path_count $::path_cap -endpoint_path_count 1 -from $from -to $to]
  if { $through ne "" } {
    lappend options -through $through
  }
  set paths [find_timing_paths {*}$options]
  if { [llength $paths] == 0 } {
    fail "no $delay path from [llength $from] start objects to [llength $to] end objects"
  }
  return $paths
}

proc named_report { report } {
  set lines {}
  # Release 1.4's worst setup path at 900 MHz
  set port [objects ports l2_req_ready]
  set flop [objects cells {u_tracker.order_count[3]*}]
  if { [llength $flop] != 1 } {
    fail "u_tracker.order_count\[3\]* matches [llength $flop] cells, not one"
  }
  foreach delay { max min } {
    set path [lindex [named_paths $delay $port {} $flop] 0]
    set slack [ps [get_property $path slack] "l2_req_ready path"]
    lappend lines [format "named %s l2_req_ready -> %s: slack %s ps" \
      [expr { $delay eq "max" ? "setup" : "hold" }] [plain [get_full_name $flop]] [fmt $slack]]
  }
  puts $report "\n[lindex $lines end-1]\n[lindex $lines end]"
  puts $report [stage_summary max -from $port -to $flop]
  puts $report [report_path -path_delay max -from $port -to $flop]

  # Region buffer 2 into the installer's queue clock gates
  set macro [objects cells {g_region_buffer[2].u_buffer.u_macro}]
  if { [get_property $macro ref_name] ne "fakeregfile_64x64" } {
    fail "g_region_buffer\[2\].u_buffer.u_macro is a [get_property $macro ref_name], not a fakeregfile_64x64"
  }
  set reads [objects pins {g_region_buffer[2].u_buffer.u_macro/rdata_out*}]
  set enables [objects pins {u_installer.g_queue[*].g_entry[*].u_gate.u_cell/ENA}]
  foreach pin $enables {
    set inst [pin_instance [plain [get_full_name $pin]]]
    if { ![dict exists $::gates $inst] } {
      fail "$inst is no clock gate"
    }
  }
  foreach delay { max min } {
    set paths [named_paths $delay $macro $reads $enables]
    set slacks {}
    foreach path $paths {
      lappend slacks [list [ps [get_property $path slack] "region buffer 2 path"] \
        [plain [get_full_name [get_property $path endpoint]]]]
    }
    set slacks [lsort -real -index 0 $slacks]
    set negative {}
    foreach entry $slacks {
      if { [lindex $entry 0] < 0 } {
        lappend negative [lindex $entry 0]
      }
    }
    set line [format "named %s region buffer 2 -> queue gates ENA: %d of %d gates reached, %d negative, worst %s ps at %s, total negative %s ps" \
      [expr { $delay eq "max" ? "setup" : "hold" }] [llength $slacks] [llength $enables] [llength $negative] \
      [fmt [lindex $slacks 0 0]] [lindex $slacks 0 1] [fmt [tcl::mathop::+ 0.0 {*}$negative]]]
    lappend lines $line
    puts $report "\n$line"
    if { $delay eq "max" } {
      set worst [get_pins [lindex $slacks 0 1]]
      puts $report [stage_summary max -from $macro -through $reads -to $worst]
      puts $report [report_path -path_delay max -from $macro -through $reads -to $worst]
    }
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc write_tsv { file header rows } {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

proc check_report { delay report outputs } {
  global corner path_count
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set endpoints [sweep $delay]
  if { [dict size $endpoints] == 0 } {
    fail "no timed endpoint for $check"
  }
  lassign [group_table $endpoints] rows negative
  lassign [cross_check $delay $endpoints $rows $negative] worst tns

  set failing [lsearch -all -inline -index 2 -not -exact $rows 0]
  set failing_rows [lmap row $failing {
    lassign $row group count neg wns gtns start end
    list $group $neg [fmt $wns] [fmt $gtns] $start $end
  }]
  set all_rows [lmap row $rows {
    lassign $row group count neg wns gtns start end
    list $group $count $neg [fmt $wns] [fmt $gtns] $start $end
  }]
  set base [file join $::work .gap_${corner}_$check]
  write_tsv $base.tsv {group endpoints_negative wns_ps tns_ps worst_start worst_end} $failing_rows
  write_tsv ${base}_all.tsv {group endpoints endpoints_negative worst_ps tns_ps worst_start worst_end} $all_rows
  write_tsv ${base}_endpoints.tsv {endpoint group slack_ps start} \
    [lmap entry $negative { lassign $entry slack group end start; list $end $group [fmt $slack] $start }]
  foreach suffix { .tsv _all.tsv _endpoints.tsv } {
    dict set outputs ${base}$suffix [file join $::work gap_${corner}_$check$suffix]
  }

  set title [format "%s at %s: %d endpoints, %d negative, worst %s ps, total negative %s ps" \
    $check $corner [dict size $endpoints] [llength $negative] [fmt $worst] [fmt $tns]]
  puts $title
  puts $report "\n[string repeat = 77]\n$title\n[string repeat = 77]\n"
  puts $report [format "%-22s %9s %9s %9s %11s  %s" group endpoints negative worst_ps tns_ps "worst path"]
  foreach row $rows {
    lassign $row group count neg wns gtns start end
    puts $report [format "%-22s %9d %9d %9s %11s  %s -> %s" $group $count $neg [fmt $wns] [fmt $gtns] $start $end]
  }

  foreach row $failing {
    set group [lindex $row 0]
    set worst_ends [lrange [lsearch -all -inline -index 1 -exact $negative $group] 0 [expr { $path_count - 1 }]]
    puts $report "\n[string repeat - 77]\n$check group $group: [lindex $row 2] negative, worst [fmt [lindex $row 3]] ps, [llength $worst_ends] worst path(s)\n[string repeat - 77]"
    foreach entry $worst_ends {
      set end [lindex $entry 2]
      set object [get_pins -quiet $end]
      if { [llength $object] == 0 } {
        set object [objects ports $end]
      }
      puts $report "\n$check $group [fmt [lindex $entry 0]] ps: [lindex $entry 3] -> $end"
      puts $report [stage_summary $delay -to $object]
      puts $report [report_path -path_delay $delay -to $object]
    }
  }
  return $outputs
}

proc main {} {
  global corner work design_file spef sdc joint path_count
  if { ![string is integer -strict $path_count] || $path_count < 1 } {
    fail "GAP_PATHS is a count of paths from 1, not '$path_count'"
  }
  if { $::joint ni { 0 1 } } {
    fail "GAP_JOINT_INPUTS is 0 or 1, not '$::joint'"
  }
  file mkdir $work
  foreach file [glob -nocomplain -directory $work gap_${corner}.rpt gap_${corner}_*.tsv] {
    file delete $file
  }
  load_design
  set unannotated [check_parasitics]
  set constraint_lines [check_constraints]
  set ::macros [cell_names {ref_name == fakeram_256x64 || ref_name == fakeregfile_64x64}]
  set ::gates  [cell_names {ref_name =~ ICG*}]
  if { [dict size $::macros] == 0 || [dict size $::gates] == 0 } {
    fail "found [dict size $::macros] macros and [dict size $::gates] clock gates; both are needed"
  }

  set temporary [file join $work .gap_${corner}.rpt]
  set report [open $temporary w]
  puts $report "gap_report at $corner"
  puts $report "timer     [info nameofexecutable]"
  puts $report "layout    $design_file"
  puts $report "spef      $spef ($unannotated unannotated drivers, none loaded)"
  puts $report "sdc       $sdc"
  puts $report "libraries [llength $::libs] of corner $corner"
  puts $report "inputs of a gate on one signal: [expr { $::joint ? {switching together} : {one by one} }]"
  puts $report [join $constraint_lines \n]
  puts $report "macros [dict size $::macros], clock gates [dict size $::gates]"
  puts $report "groups: in_* and out_* by port ([join [dict keys $::port_groups] {, }]), macro_read,\
macro_write, gate_enable (ENA or SE of an ICG), unit_* by the endpoint's first hierarchy name;\
a path goes to the first of these that it fits, so a port-to-macro path counts under its port"

  set outputs [dict create $temporary [file join $work gap_${corner}.rpt]]
  foreach delay { max min } {
    set outputs [check_report $delay $report $outputs]
  }
  puts $report "\n[string repeat = 77]\nnamed paths at $corner\n[string repeat = 77]"
  foreach line [named_report $report] {
    puts $line
  }
  close $report
  dict for { from to } $outputs {
    file rename -force $from $to
  }
  puts "gap_report: wrote [join [lmap file [dict values $outputs] { file tail $file }] {, }] in $work"
}

if { [catch main message] } {
  puts "gap_report: FAIL: [lindex [split $message \n] 0]"
  foreach file [glob -nocomplain -directory $work .gap_${corner}*] {
    file delete $file
  }
  exit 1
}
exit 0
