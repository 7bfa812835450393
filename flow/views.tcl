# ===========================================================================
# views.tcl : abstract, timing view and SPEF of one corner
# ===========================================================================

set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS_DIR)
set results  $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set root     [file dirname [file dirname [file normalize [info script]]]]

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

set process [dict get {slow SS fast FF} $corner]
foreach flavor {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${process}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $results/6_final.odb

# The grade's own views constraints, where make names them
if {[info exists ::env(VIEWS_SDC)]} {
  read_sdc $root/$::env(VIEWS_SDC)
} else {
  read_sdc $root/constraints/menkib_rpf.views.sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The views are timed on the SPEF of the hand-off, extracted from the
# routed DEF as the sign-off extracts it
read_spef $views/menkib_rpf.spef

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

report_worst_slack -max >  $views/menkib_rpf_$corner.slack
report_worst_slack -min >> $views/menkib_rpf_$corner.slack

# The model carries the tree's latency as it stands. A zero source latency
# here would also cut ctl_clk off the part of the tree above its gate.
set model $::env(VIEW_MODEL_DIR)/menkib_rpf_$corner.lib
write_timing_model -library_name menkib_rpf_$corner $model

# The writer derates the input checks but gives the clock-to-output arcs
# their nominal delay, which read 5% fast at the level above. Those arcs
# are scaled here by the design's derates, the early arcs (the groups with
# an sdf_cond) by the early one. Every output is launched by a register of
# standard cells, so one factor serves the whole arc.
foreach side {early late} {
  if {![info exists ::view_derate($side)]} {
    error "views: the constraints set no $side cell derate"
  }
}

set file [open $model]
set lines [split [read $file] \n]
close $file

set output 0
set early 0
set table 0
set scaled 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\(} $line]} {
    set output 0
  } elseif {[regexp {^\s*direction : output;} $line]} {
    set output 1
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set early 0
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    set early 1
  } elseif {$output && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table 1
    set factor $::view_derate([expr {$early ? "early" : "late"}])
  } elseif {$table && [regexp {^\s*\}} $line]} {
    set table 0
  } elseif {$table} {
    if {![regexp {^\s*(values\(|")} $line]} {
      error "views: unexpected line in an arc table: $line"
    }
    set line [regsub -all {[0-9]+\.?[0-9]*(?:e[-+]?[0-9]+)?} $line {[format %.2f [expr {\0 * $factor}]]}]
    set line [subst -nobackslashes -novariables $line]
    incr scaled
  }
  lappend result $line
}
if {$scaled == 0} {
  error "views: no clock-to-output arc found in [file tail $model]"
}

set file [open $model w]
puts -nonewline $file [join $result \n]
close $file
puts "views: $scaled lines of clock-to-output arcs derated in [file tail $model]"

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Once, in the slow corner's session
if {$corner ne "slow"} {
  exit
}
set lef $views/menkib_rpf.lef
write_abstract_lef -bloat_occupied_layers $lef

# The pins are listed in the order of the floorplan's pin table (edge, then
# position along it), and the supply pins after them.
set order {}
set table [open $::env(PIN_ORDER)]
gets $table
while {[gets $table line] >= 0} {
  lappend order [lindex $line 2]
}
close $table

set file [open $lef]
set text [read $file]
close $file

set head {}
set tail {}
set pins [dict create]
set current {}
foreach line [split $text \n] {
  if {$current eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set current $name
    dict set pins $current [list $line]
  } elseif {$current ne ""} {
    dict lappend pins $current $line
    if {[regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $current]\\s*$" $line]} {
      set current {}
    }
  } elseif {![dict size $pins]} {
    lappend head $line
  } else {
    lappend tail $line
  }
}

set listed {}
foreach name $order {
  if {[dict exists $pins $name]} {
    lappend listed $name
  }
}
foreach name [dict keys $pins] {
  if {$name ni $listed} {
    lappend listed $name
  }
}
if {[llength $listed] != [dict size $pins]} {
  error "views: [dict size $pins] pins in the abstract, [llength $listed] ordered"
}

set file [open $lef w]
puts $file [join $head \n]
foreach name $listed {
  puts $file [join [dict get $pins $name] \n]
}
puts -nonewline $file [join $tail \n]
close $file
puts "views: [llength $listed] pins ordered in [file tail $lef]"
