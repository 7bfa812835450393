# ===========================================================================
# return_off.tcl : RETURN_OFF joined from spare cells in metal
# ===========================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
source [file join [file dirname [info script]] eco_connect.tcl]
set report [open $::env(ECO_REPORT) w]

# No cell is placed, so the fillers and decap stay, and the router follows
# the pin changes from here to the end of the stage
global_route -start_incremental

# ---------------------------------------------------------------------------
# Connection list
# ---------------------------------------------------------------------------

# The list (instance, pin, net) comes from the release 1.3 plan, which finds
# the release 1.2 nets by function and the spares by name in the spare list
set connections [read_list $::env(ECO_CONNECTIONS) "instance\tpin\tnet"]

set named_insts [dict create]
foreach inst [$block getInsts] {
  dict set named_insts [plain_name $inst] $inst
}
set named_nets [dict create]
foreach net [$block getNets] {
  dict set named_nets [plain_name $net] $net
}

# ---------------------------------------------------------------------------
# Spares and pins
# ---------------------------------------------------------------------------

# Only spares change function. The dont_touch of the spares used and of
# their tie nets is cleared first, and no other. The spare flip-flops were
# left free for the clock tree builder.
set spares [dict create]
foreach connection $connections {
  set name [lindex $connection 0]
  if {![dict exists $named_insts $name]} {
    error "ECO: no instance $name"
  }
  if {![string match spare_c* $name] || [dict exists $spares $name]} {
    continue
  }
  set inst [dict get $named_insts $name]
  set flop [string match SDF* [[$inst getMaster] getName]]
  if {!$flop && ![$inst isDoNotTouch]} {
    error "ECO: $name is not a dont_touch spare"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *_tie_lo [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  dict set spares $name $inst
}

set result  [apply_connections $connections named_insts named_nets]
set touched [dict get $result touched]
set created [dict get $result created]
set moved   [dict get $result connected]

# Tie nets left without a load keep their tie cell, which is a base layer
set ties_left 0
dict for {name net} $touched {
  if {[string match *_tie_lo $name]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr ties_left
    }
  }
}

puts $report "spares joined:     [dict size $spares]"
puts $report "pins connected:    $moved"
puts $report "nets created:      $created"
puts $report "nets touched:      [dict size $touched]"
puts $report "tie nets unloaded: $ties_left"

# ---------------------------------------------------------------------------
# Global route of the touched nets
# ---------------------------------------------------------------------------

# Every net that lost or gained a pin loses its wires, so that it is routed
# again whole from the new guides
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "wires removed:     $rerouted"

global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)

# ---------------------------------------------------------------------------
# Timing on the global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
close $report

set spare_outputs [get_pins -of_objects [get_cells [dict keys $spares]] -filter "direction == output"]
report_worst_slack -max -digits 1 >> $::env(ECO_REPORT)
report_worst_slack -min -digits 1 >> $::env(ECO_REPORT)
foreach corner {slow fast} {
  report_checks -scenes $corner -through $spare_outputs -path_delay min_max -group_path_count 5 \
    -digits 1 > $::env(ECO_REPORT).$corner
}

# The DEF lets the sign-off's frozen check judge the edit before any
# detailed route
write_db $::env(ECO_OUT_ODB)
write_def [file rootname $::env(ECO_OUT_ODB)].def
