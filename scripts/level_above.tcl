# ===========================================================================
# level_above.tcl : port-group slack, flat or through the views
# ===========================================================================

source [file join [file dirname [info script]] check_inputs.tcl]

set root    [file dirname [file dirname [file normalize [info script]]]]
set side    [setting LEVEL_SIDE harness]
set view    [setting LEVEL_CORNER slow]
set grade   [setting GRADE_DIR build]
set views   [setting LEVEL_VIEWS [file join $root $grade views]]
set results [setting LEVEL_RESULTS [file join $root $grade flow results asap7 menkib_rpf base]]
set work    [setting LEVEL_WORK [file join $root $grade level_above]]
set func_sdc    [file join $root [setting FUNC_SDC constraints/menkib_rpf.func.sdc]]
set harness_sdc [file join $root [setting HARNESS_SDC constraints/menkib_rpf.harness.sdc]]
set model   [setting LEVEL_MODEL [file join $views menkib_rpf_$view.lib]]
set name    [setting LEVEL_NAME ${side}_$view]
set process [dict get {slow SS fast FF} $view]
file mkdir $work

# Port groups in the order of the port budgets
set port_groups {
  lookup     lkp_*
  miss       miss_*
  l2         l2_*
  control    axi_*
  phase      ctl_phase
  reset      rst_n
  scan       scan_*
}

# ---------------------------------------------------------------------------
# Kit views of the corner
# ---------------------------------------------------------------------------

set kit_libs [concat \
  [lsort [glob [file join $platform lib NLDM *_{RVT,LVT,SLVT}_${process}_nldm_*]]] \
  [file join $platform lib NLDM fakeram_256x64.lib] \
  [file join $platform lib NLDM fakeregfile_64x64.lib]]

# ---------------------------------------------------------------------------
# Flat block
# ---------------------------------------------------------------------------

# The routed block with the hand-off parasitics and the functional
# constraints as signed off, with the data inputs' driving cells. The clk
# port is left without its driving cell, because at the level above the
# chip's tree drives it and the harness gives it no cell either. With the
# cell, its early and late derates moved the clock arrivals apart by about
# 4 ps, which the views never see.
proc load_flat {} {
  global kit_libs results views view root func_sdc
  foreach lib $kit_libs {
    read_liberty $lib
  }
  read_db [file join $results 6_final.odb]
  read_spef [file join $views menkib_rpf.spef]
  set ::clock_tree_built 1

  rename set_driving_cell flat_set_driving_cell
  proc set_driving_cell { args } {
    set ports [lsearch -all -inline -not -exact [lindex $args end] [get_ports clk]]
    flat_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  read_sdc $func_sdc
  rename set_driving_cell {}
  rename flat_set_driving_cell set_driving_cell

  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Block through its views
# ---------------------------------------------------------------------------

# Ports of the abstract, as {name direction} with buses collected by name
proc abstract_ports { lef } {
  set file [open $lef]
  set pins [dict create]
  set current {}
  while { [gets $file line] >= 0 } {
    if { $current eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> current] } {
      dict set pins $current {}
    } elseif { $current ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $current } {
      set current {}
    } elseif { $current ne "" } {
      dict append pins $current "$line\n"
    }
  }
  close $file

  set ports [dict create]
  dict for { name body } $pins {
    if { [regexp {USE\s+(POWER|GROUND)} $body] } {
      continue
    }
    if { ![regexp {DIRECTION\s+(\w+)} $body -> direction] } {
      error "pin $name of the abstract has no direction"
    }
    set bit {}
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    set range [list $bit $bit]
    if { [dict exists $ports $name] } {
      lassign [dict get $ports $name] known known_range
      if { $known ne $direction } {
        error "bus $name of the abstract mixes directions"
      }
      set range [list [expr { max($bit, [lindex $known_range 0]) }] [expr { min($bit, [lindex $known_range 1]) }]]
    }
    dict set ports $name [list $direction $range]
  }
  if { [dict size $ports] == 0 } {
    error "no signal pins in [file tail $lef]"
  }
  return $ports
}

# A harness of one level, whose ports take the block's names
proc write_harness { ports file_name } {
  set declarations {}
  set connections {}
  dict for { name shape } $ports {
    lassign $shape direction bits
    set range [expr { [lindex $bits 0] ne "" ? "\[[join $bits :]\] " : "" }]
    lappend declarations "  [string tolower $direction] ${range}$name;"
    lappend connections "    .$name\($name\)"
  }
  set file [open $file_name w]
  puts $file "module menkib_rpf_harness ([join [dict keys $ports] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  menkib_rpf u_block (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
}

# Mean latencies of the clock report view, as {group {early late}}
proc clock_latencies { report } {
  set file [open $report]
  set found [dict create]
  while { [gets $file line] >= 0 } {
    if { [regexp {^PASS\s+(\S+)\s+(early_mean|latency_mean)\s+([0-9.]+) ps} $line -> group figure value] } {
      dict set found $group $figure $value
    }
  }
  close $file
  foreach group { core_flops control_flops } {
    foreach figure { early_mean latency_mean } {
      if { ![dict exists $found $group $figure] } {
        error "clock report [file tail $report] has no $group $figure"
      }
    }
  }
  return $found
}

proc load_harness {} {
  global platform views view work process root model
  set lef [file join $views menkib_rpf.lef]
  set lib $model
  foreach file [list $lef $lib [file join $views menkib_rpf_clock_$view.rpt]] {
    if { ![file readable $file] } {
      error "cannot read $file"
    }
  }

  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  read_lef $lef
  read_liberty $lib
  read_liberty [lindex [glob [file join $platform lib NLDM asap7sc7p5t_INVBUF_LVT_${process}_nldm_*]] 0]

  set ports [abstract_ports $lef]
  set netlist [file join $work menkib_rpf_harness_$view.v]
  write_harness $ports $netlist
  read_verilog $netlist
  link_design menkib_rpf_harness

  # Abstract against model: every signal pin has a port in the Liberty view
  set master [[ord::get_db] findMaster menkib_rpf]
  set signal_pins 0
  set untimed {}
  foreach term [$master getMTerms] {
    if { [$term getSigType] in { POWER GROUND } } {
      continue
    }
    incr signal_pins
    set pin [get_pins -quiet u_block/[$term getName]]
    if { [llength $pin] == 0 || [get_property $pin lib_pin_name] eq "" } {
      lappend untimed [$term getName]
    }
  }
  puts [format "abstract: %d signal pins, %.3f x %.3f um, %d without a model port" $signal_pins \
    [expr { [$master getWidth] / 1000.0 }] [expr { [$master getHeight] / 1000.0 }] [llength $untimed]]
  if { [llength $untimed] } {
    error "pins of the abstract without timing: [lrange $untimed 0 4]"
  }

  set latencies [clock_latencies [file join $views menkib_rpf_clock_$view.rpt]]
  set ::core_insertion    [dict get $latencies core_flops]
  set ::control_insertion [dict get $latencies control_flops]
  read_sdc $::harness_sdc
}

# ---------------------------------------------------------------------------
# Slack by port group
# ---------------------------------------------------------------------------

if { $side eq "flat" } {
  load_flat
} elseif { $side eq "harness" } {
  load_harness
} else {
  error "LEVEL_SIDE is flat or harness, not $side"
}

set scale [expr { [sta::unit_scale time] / 1e-12 }]

proc worst { paths } {
  if { [llength $paths] == 0 } {
    return -
  }
  format %.1f [expr { [get_property [lindex $paths 0] slack] * $::scale }]
}

proc write_table { name } {
  set table [open [file join $::work $name.tsv] w]
  puts $table "group\tsetup_in\tsetup_out\thold_in\thold_out"
  puts $name
  foreach { group pattern } $::port_groups {
    set inputs  [get_ports -quiet -filter {direction == input} $pattern]
    set outputs [get_ports -quiet -filter {direction == output} $pattern]
    set row [list $group]
    foreach delay { max min } {
      foreach { option ports } [list -from $inputs -to $outputs] {
        if { [llength $ports] == 0 } {
          lappend row -
          continue
        }
        lappend row [worst [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]]
      }
    }
    puts $table [join $row \t]
    puts [format "%-10s %10s %10s %10s %10s" {*}$row]
  }
  close $table
}

# Slack of every port, setup and hold, for the views' margins
proc write_ports { name } {
  set table [open [file join $::work $name.tsv] w]
  puts $table "port\tdirection\tsetup\thold"
  set count 0
  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] $port]
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry port object
    set direction [get_property $object direction]
    if { $port eq "clk" } {
      continue
    }
    set option [expr { $direction eq "input" ? "-from" : "-to" }]
    set row [list $port $direction]
    foreach delay { max min } {
      lappend row [worst [find_timing_paths $option $object -path_delay $delay -group_path_count 1]]
    }
    puts $table [join $row \t]
    incr count
  }
  close $table
  puts "$name: $count ports"
}

write_table $name

# Flat timing credits the common part of the block's tree between a port
# register and the register that the budget counts from. No chip register
# shares that part, so the flat figures are also written without the
# credit, to be compared with the level above.
if { $side eq "flat" } {
  set ::sta_crpr_enabled 0
  write_table flat_no_crpr_$view
}

if { [setting LEVEL_PORTS 0] } {
  write_ports ${name}_ports
}

# Worst path of each group at the level above, for the run record
if { $side eq "harness" } {
  foreach { group pattern } $port_groups {
    foreach delay { max min } {
      report_checks -through [get_ports -quiet $pattern] -path_delay $delay -format full_clock_expanded \
        -digits 1 > [file join $work ${name}_${group}_$delay.rpt]
    }
  }
}
