# ===========================================================================
# scan_stitch.tcl : stitch the scan chains by location
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count 16
set control_gate_pattern "*u_divider*"

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc scan_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
       [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc scan_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc scan_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return "NULL"
}

# Walks a clock net back to its port through buffers, inverters and clock
# gates. Returns the port's name and the gates passed, nearest first.
proc scan_clock_path { net } {
  set gates {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return [list "" $gates]
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      foreach port [$net getBTerms] {
        if { [$port getIoType] == "INPUT" } {
          return [list [$port getName] $gates]
        }
      }
      return [list "" $gates]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [string match ICG* $cell] } {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $cell] } {
      set net [[$inst getFirstInput] getNet]
    } else {
      return [list "" $gates]
    }
  }
  return [list "" $gates]
}

# A flop whose output feeds one flop's D pin alone, directly or through one
# buffer or inverter, may be a synchroniser's first stage.
proc scan_feeds_one_flop { inst } {
  set net [[$inst findITerm QN] getNet]
  for { set depth 0 } { $depth < 2 } { incr depth } {
    set loads {}
    foreach term [$net getITerms] {
      if { [$term isInputSignal] && [$term getInst] != $inst } {
        lappend loads $term
      }
    }
    if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    set load [lindex $loads 0]
    set cell [[[$load getInst] getMaster] getName]
    if { [regexp {^S?DFF?} $cell] } {
      return [expr { [[$load getMTerm] getName] == "D" }]
    }
    if { ![regexp {^(BUF|INV|HB)} $cell] } {
      return 0
    }
    set net [[[$load getInst] getFirstOutput] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] < 2 * $chain_count } {
  error "scan stitch: [llength $flops] scan flops, too few for $chain_count chains"
}

# The flops are classed by their clock: core (clk, no gate), gated (behind a
# clock gate on clk) and control (behind the divider's gate). Only core
# flops on the rising edge are clocked near the mean arrival and may end a
# chain, because the scan ports are timed against it.
array set domain {}
array set end_ok {}
array set place {}
set unplaced 0
foreach inst $flops {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set place($inst) [scan_center $inst]
  lassign [scan_clock_path [[$inst findITerm CLK] getNet]] port gates
  if { $port != "clk" } {
    error "scan stitch: [$inst getName] is not clocked from clk"
  }
  set domain($inst) core
  foreach gate $gates {
    if { [string match $control_gate_pattern $gate] } {
      set domain($inst) control
      break
    }
    set domain($inst) gated
  }
  set end_ok($inst) [expr { $domain($inst) == "core"
    && [string match SDFH* [[$inst getMaster] getName]]
    && ![scan_feeds_one_flop $inst] }]
}
if { $unplaced > 0 } {
  error "scan stitch: $unplaced scan flops are not placed; stitch after global placement"
}

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set core_box [$block getCoreArea]
array set port_in {}
array set port_out {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach side { in out } {
    set port [$block findBTerm "scan_${side}\[$chain\]"]
    if { $port == "NULL" } {
      error "scan stitch: no port scan_${side}\[$chain\]"
    }
    set port_${side}($chain) $port
  }
}

proc scan_port_place { port fallback } {
  if { [llength [$port getBPins]] == 0
       || [$port getFirstPinPlacementStatus] == "NONE" } {
    return $fallback
  }
  set box [$port getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
       [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# ---------------------------------------------------------------------------
# Partition into bands
# ---------------------------------------------------------------------------

# Each chain takes one horizontal band of equal flop count. It runs east
# along the lower half of its band and back west along the upper half, so
# that both ends lie near the scan pins on the west edge.
set keyed {}
foreach inst $flops {
  lappend keyed [list $inst {*}$place($inst)]
}
set by_height {}
foreach item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
  lappend by_height [lindex $item 0]
}

set total [llength $by_height]
set bands {}
for { set band 0 } { $band < $chain_count } { incr band } {
  set first [expr { $band * $total / $chain_count }]
  set last  [expr { ($band + 1) * $total / $chain_count - 1 }]
  lappend bands [lrange $by_height $first $last]
}

# Bands go to chains in the order of their pins along the edge.
set west_x [$core_box xMin]
set chains_by_pin {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set band_y [lindex $place([lindex [lindex $bands $chain] 0]) 1]
  set pin_in  [scan_port_place $port_in($chain)  [list $west_x $band_y]]
  set pin_out [scan_port_place $port_out($chain) [list $west_x $band_y]]
  set pin_place_in($chain)  $pin_in
  set pin_place_out($chain) $pin_out
  lappend chains_by_pin [list $chain \
    [expr { ([lindex $pin_in 1] + [lindex $pin_out 1]) / 2.0 }]]
}
set chains_by_pin [lsort -real -index 1 $chains_by_pin]

# ---------------------------------------------------------------------------
# Order each chain
# ---------------------------------------------------------------------------

proc scan_sort_x { flops place_name direction } {
  upvar 1 $place_name place
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex $place($inst) 0]]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $direction $keyed] {
    lappend sorted [lindex $item 0]
  }
  return $sorted
}

proc scan_nearest { candidates place_name target } {
  upvar 1 $place_name place
  set best "NULL"
  set best_distance 0
  foreach inst $candidates {
    set distance [scan_distance $place($inst) $target]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

array set order {}
foreach item $chains_by_pin band $bands {
  set chain [lindex $item 0]
  set half [expr { [llength $band] / 2 }]
  set lower [scan_sort_x [lrange $band 0 [expr { $half - 1 }]] place -increasing]
  set upper [scan_sort_x [lrange $band $half end] place -decreasing]
  set path [concat $lower $upper]
  if { [lindex $pin_place_in($chain) 1] > [lindex $pin_place_out($chain) 1] } {
    set path [lreverse $path]
  }
  set order($chain) $path
}

# A band with fewer than two core flops to end its chain trades flops with
# the other bands, one for one, so the lengths stay balanced.
proc scan_eligible { flops end_ok_name } {
  upvar 1 $end_ok_name end_ok
  set eligible {}
  foreach inst $flops {
    if { $end_ok($inst) } {
      lappend eligible $inst
    }
  }
  return $eligible
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  while { [llength [scan_eligible $order($chain) end_ok]] < 2 } {
    set donor "NULL"
    for { set other 0 } { $other < $chain_count } { incr other } {
      set spare [scan_eligible $order($other) end_ok]
      if { $other == $chain || [llength $spare] <= 2 } {
        continue
      }
      set candidate [scan_nearest $spare place $pin_place_in($chain)]
      set distance [scan_distance $place($candidate) $pin_place_in($chain)]
      if { $donor == "NULL" || $distance < $donor_distance } {
        set donor $candidate
        set donor_chain $other
        set donor_distance $distance
      }
    }
    if { $donor == "NULL" } {
      error "scan stitch: too few core flops to end $chain_count chains"
    }
    set given [scan_nearest [lmap inst $order($chain) {
      expr { $end_ok($inst) ? [continue] : $inst }
    }] place $place($donor)]
    set at_donor [lsearch -exact $order($donor_chain) $donor]
    set at_given [lsearch -exact $order($chain) $given]
    lset order($donor_chain) $at_donor $given
    lset order($chain) $at_given $donor
  }
}

# Chain ends
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set eligible [scan_eligible $order($chain) end_ok]
  set head [scan_nearest $eligible place $pin_place_in($chain)]
  set tail [scan_nearest [lsearch -all -inline -not -exact $eligible $head] \
    place $pin_place_out($chain)]
  set middle [lsearch -all -inline -not -exact \
    [lsearch -all -inline -not -exact $order($chain) $head] $tail]

  # Control flops are gathered where the first of them falls, so that the
  # chain enters their domain once and needs a single lockup latch.
  set control {}
  set others {}
  set entry -1
  foreach inst $middle {
    if { $domain($inst) == "control" } {
      if { $entry < 0 } {
        set entry [llength $others]
      }
      lappend control $inst
    } else {
      lappend others $inst
    }
  }
  if { $entry >= 0 } {
    set middle [linsert $others $entry {*}$control]
  }
  set order($chain) [concat [list $head] $middle [list $tail]]
}

# ---------------------------------------------------------------------------
# Connect
# ---------------------------------------------------------------------------

proc scan_port_net { block port } {
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

# The RTL ties every scan_out low. The tie is found behind any port buffer,
# removed, and its loads move to the last flop's output.
proc scan_drive_port { block port net } {
  set tied [scan_port_net $block $port]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [scan_driver $tied]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [string match TIE* $cell] } {
      $driver disconnect
      set still_used 0
      foreach term [$inst getITerms] {
        if { [$term getNet] != "NULL" && ![$term isSpecial] && [$term getSigType] == "SIGNAL" } {
          set still_used 1
        }
      }
      if { !$still_used } {
        odb::dbInst_destroy $inst
      }
      break
    }
    if { ![string match BUF* $cell] } {
      error "scan stitch: [$port getName] is driven by $cell [$inst getName]"
    }
    set tied [[$inst getFirstInput] getNet]
  }
  foreach term [$tied getITerms] {
    $term disconnect
    $term connect $net
  }
  foreach term [$tied getBTerms] {
    if { [llength [$net getBTerms]] > 0 } {
      error "scan stitch: [$term getName] would share a net with another port"
    }
    $term disconnect
    $term connect $net
  }
  odb::dbNet_destroy $tied
}

set chain_file [expr { [info exists ::env(SCAN_CHAIN_FILE)]
  ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.tsv" }]
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "chain\tposition\tkind\tinstance\tclock"

set lockups 0
set summary {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous_net [scan_port_net $block $port_in($chain)]
  set previous_place $pin_place_in($chain)
  set previous "NULL"
  set wire 0
  set position 0
  foreach inst $order($chain) {
    set wire [expr { $wire + [scan_distance $previous_place $place($inst)] }]

    # The core flop ahead of a control flop is clocked some 50 ps earlier in
    # shift, by the divider's gate. A latch open while its clock is low holds
    # the shifted bit for half a cycle, so the control flop cannot take the
    # next one on hold.
    if { $previous != "NULL" && $domain($inst) == "control"
         && $domain($previous) != "control" } {
      regexp {_(ASAP7_.*)$} [[$previous getMaster] getName] -> flavor
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_$flavor] \
        "scan_lockup_$chain"]
      lassign $place($inst) x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $out "$chain\t$position\tlockup\t[$latch getName]\t$domain($previous)"
      incr lockups
    }

    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous_net
    puts $out "$chain\t$position\tflop\t[$inst getName]\t$domain($inst)"
    incr position
    set previous_net [[$inst findITerm QN] getNet]
    set previous_place $place($inst)
    set previous $inst
  }
  set wire [expr { $wire + [scan_distance $previous_place $pin_place_out($chain)] }]
  scan_drive_port $block $port_out($chain) $previous_net

  set head [lindex $order($chain) 0]
  set tail [lindex $order($chain) end]
  lappend summary [format "  %2d %6d %8.0f  %-8s %-8s %s ... %s" $chain \
    [llength $order($chain)] [expr { $wire / double([$block getDbUnitsPerMicron]) }] \
    $domain($head) $domain($tail) [$head getName] [$tail getName]]
}
close $out

global_connect

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "Scan stitch: $total flops in $chain_count chains, $lockups lockup latches,\
  order in $chain_file"
puts "  chain  flops  wire_um  head     tail     ends"
puts [join $summary "\n"]
