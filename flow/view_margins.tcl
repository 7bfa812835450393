# ===========================================================================
# view_margins.tcl : input setup and hold margins of a timing view
# ===========================================================================

# Usage: tclsh view_margins.tcl MODEL FLAT_PORTS MODEL_PORTS VIEW MARGINS
#
# The model gives each input its routed net as one lumped capacitance, so
# the chip's driver is slower through the view than into the real RC net,
# and the model's own slew at the first cell differs. Where an input's
# setup or hold slack through the raw model is above flat timing of the
# routed block, its setup or hold arcs are raised by the difference,
# rounded up to 0.1 ps. Nothing is lowered, so a view stays pessimistic
# wherever it already was.

lassign $argv model_file flat_file model_ports_file view_file margin_file
if { $margin_file eq "" } {
  error "usage: view_margins.tcl MODEL FLAT_PORTS MODEL_PORTS VIEW MARGINS"
}

# ---------------------------------------------------------------------------
# Port slack tables
# ---------------------------------------------------------------------------

proc read_ports { file_name } {
  set file [open $file_name]
  set header [gets $file]
  if { $header ne "port\tdirection\tsetup\thold" } {
    error "[file tail $file_name]: header is not port direction setup hold"
  }
  set ports [dict create]
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 4 } {
      error "[file tail $file_name]: cannot parse '$line'"
    }
    lassign $fields port direction setup hold
    foreach value [list $setup $hold] {
      if { $value ne "-" && ![string is double -strict $value] } {
        error "[file tail $file_name]: '$value' is no slack"
      }
    }
    dict set ports $port [list $direction $setup $hold]
  }
  close $file
  if { [dict size $ports] == 0 } {
    error "[file tail $file_name]: no ports"
  }
  return $ports
}

set flat  [read_ports $flat_file]
set raw   [read_ports $model_ports_file]

# Margin of each input, {setup hold} in ps
set margins [dict create]
dict for { port entry } $raw {
  lassign $entry direction model_setup model_hold
  if { $direction ne "input" } {
    continue
  }
  if { ![dict exists $flat $port] } {
    error "input $port of the model has no flat slack"
  }
  lassign [dict get $flat $port] - flat_setup flat_hold
  set margin {}
  foreach model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] {
    if { ($model_slack eq "-") != ($flat_slack eq "-") } {
      error "input $port is timed on one side only ($model_slack, $flat_slack)"
    }
    if { $model_slack eq "-" } {
      lappend margin 0.0
      continue
    }
    set difference [expr { $model_slack - $flat_slack }]
    lappend margin [expr { $difference > 0 ? ceil($difference * 10.0 - 1e-6) / 10.0 : 0.0 }]
  }
  dict set margins $port $margin
}

# ---------------------------------------------------------------------------
# Arcs of the model
# ---------------------------------------------------------------------------

set file [open $model_file]
set lines [split [read $file] \n]
close $file

set port {}
set kind {}
set table 0
set raised [dict create]
set result {}
foreach line $lines {
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> name] } {
    set port [expr { [dict exists $margins $name] ? $name : "" }]
    set kind {}
  } elseif { $port ne "" && [regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> kind] } {
  } elseif { $port ne "" && [regexp {^\s*timing\(\)} $line] } {
    set kind {}
  } elseif { $kind ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line] } {
    set table 1
    set margin [lindex [dict get $margins $port] [expr { $kind eq "setup" ? 0 : 1 }]]
  } elseif { $table && [regexp {^\s*\}} $line] } {
    set table 0
    dict set raised $port $kind 1
  } elseif { $table } {
    if { ![regexp {^\s*(values\(|")} $line] } {
      error "view_margins: unexpected line in a constraint table: $line"
    }
    if { $margin > 0 } {
      set line [regsub -all {\-?[0-9]+\.?[0-9]*(?:e[-+]?[0-9]+)?} $line {[format %.2f [expr {\0 + $margin}]]}]
      set line [subst -nobackslashes -novariables $line]
    }
  }
  lappend result $line
}

# Every input with a margin must have had the arcs to carry it
dict for { port margin } $margins {
  lassign $margin setup hold
  foreach kind { setup hold } value [list $setup $hold] {
    if { $value > 0 && ![dict exists $raised $port $kind] } {
      error "input $port needs a $kind margin of $value ps and has no $kind arc"
    }
  }
}

set file [open $view_file w]
puts -nonewline $file [join $result \n]
close $file

# ---------------------------------------------------------------------------
# Margin table
# ---------------------------------------------------------------------------

set file [open $margin_file w]
puts $file "port\tsetup_margin\thold_margin"
set count 0
set largest {0.0 0.0}
foreach port [lsort -dictionary [dict keys $margins]] {
  lassign [dict get $margins $port] setup hold
  puts $file [format "%s\t%.1f\t%.1f" $port $setup $hold]
  if { $setup > 0 || $hold > 0 } {
    incr count
  }
  set largest [list [expr { max([lindex $largest 0], $setup) }] [expr { max([lindex $largest 1], $hold) }]]
}
close $file
puts [format "view_margins: %d of %d inputs raised, largest setup %.1f ps, hold %.1f ps" \
  $count [dict size $margins] {*}$largest]
