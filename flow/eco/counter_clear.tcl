# ===========================================================================
# counter_clear.tcl : COUNT_CLR netlist edit and placement
# ===========================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
set report [open $::env(ECO_REPORT) w]

# The fillers leave, so that the new cells find free sites, and the router
# follows the edits from here to the end of the stage
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc is_register {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

# The single register whose name matches, and its QN net
proc register_qn {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] instances, not one"
  }
  set net [[[lindex $found 0] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: $pattern has no QN net"
  }
  return $net
}

# ---------------------------------------------------------------------------
# Counter registers
# ---------------------------------------------------------------------------

set counters [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string match {u_counters.count\[*} [plain_name $inst]]} {
    dict set counters [$inst getName] 1
  }
}
if {[dict size $counters] != 512} {
  error "ECO: [dict size $counters] counter registers found, 512 expected"
}

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

set added {}

proc add_cell {master_name name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  odb::dbNet_create $::block $name
}

# Every register output that the decode reads is taken through a buffer of
# its own beside the register. The register's own paths, among them the
# AXI ready and valid outputs, the ctl_clk gate and the ctl_phase port,
# then see one small load and no new wire.
set tap_count 0

proc register_tap {pattern} {
  set net [add_net eco_clr_tap_$::tap_count]
  add_cell BUFx2_ASAP7_75t_R eco_clr_tap_${::tap_count}_cell \
    [dict create A [register_qn $pattern] Y $net]
  incr ::tap_count
  return $net
}

# Clear decode. The control registers hold only QN, so the decode takes
# each bit in the polarity that QN gives:
#   clear = ~core_reset_seen & aresetn_port & write_address_held
#           & write_data_held & ~bvalid_reg & write_aligned
#           & write_word == 1 & write_strobe[0] & write_data[4] & phase
# where ~core_reset_seen & aresetn_port is the inverted control reset, and
# with it ~bvalid_reg equals the ~axi_bvalid of write_commit.
set high_inputs [list \
  [register_tap {u_ctl_regs.core_reset_seen$*}] \
  [register_tap {u_ctl_regs.bvalid_reg$*}]]
for {set bit 1} {$bit < 10} {incr bit} {
  lappend high_inputs [register_tap "u_ctl_regs.write_word\\\[$bit\\\]\$*"]
}
set low_inputs [list \
  [register_tap {u_ctl_regs.aresetn_port$*}] \
  [register_tap {u_ctl_regs.write_address_held$*}] \
  [register_tap {u_ctl_regs.write_data_held$*}] \
  [register_tap {u_ctl_regs.write_aligned$*}] \
  [register_tap {u_ctl_regs.write_word\[0\]$*}] \
  [register_tap {u_ctl_regs.write_strobe\[0\]$*}] \
  [register_tap {u_ctl_regs.write_data\[4\]$*}] \
  [register_tap {u_divider.phase$*}]]

set and_a  [add_net eco_clr_and_a]
set and_b  [add_net eco_clr_and_b]
set or_a   [add_net eco_clr_or_a]
set or_b   [add_net eco_clr_or_b]
set low_ok [add_net eco_clr_low_ok]
set clear  [add_net eco_clr]
set clear_n [add_net eco_clr_n]

add_cell AND5x1_ASAP7_75t_R eco_clr_and_a_cell [dict create \
  A [lindex $high_inputs 0] B [lindex $high_inputs 1] C [lindex $high_inputs 2] \
  D [lindex $high_inputs 3] E [lindex $high_inputs 4] Y $and_a]
add_cell AND5x1_ASAP7_75t_R eco_clr_and_b_cell [dict create \
  A [lindex $high_inputs 5] B [lindex $high_inputs 6] C [lindex $high_inputs 7] \
  D [lindex $high_inputs 8] E [lindex $high_inputs 9] Y $and_b]
add_cell OR4x1_ASAP7_75t_R eco_clr_or_a_cell [dict create \
  A [lindex $low_inputs 0] B [lindex $low_inputs 1] C [lindex $low_inputs 2] \
  D [lindex $low_inputs 3] Y $or_a]
add_cell OR4x1_ASAP7_75t_R eco_clr_or_b_cell [dict create \
  A [lindex $low_inputs 4] B [lindex $low_inputs 5] C [lindex $low_inputs 6] \
  D [lindex $low_inputs 7] Y $or_b]
add_cell NOR2x1_ASAP7_75t_R eco_clr_low_ok_cell [dict create \
  A $or_a B $or_b Y $low_ok]
add_cell AND4x2_ASAP7_75t_R eco_clr_cell [dict create \
  A $and_a B $and_b C [lindex $high_inputs 10] D $low_ok Y $clear]
add_cell INVx4_ASAP7_75t_R eco_clr_n_cell [dict create A $clear Y $clear_n]

# Gate at each counter register's D. Every counter loads 0 at a clear, so
# D & ~clear is the 1.1 next state whatever logic drives D, and the clear
# comes after the counter's own logic, not at the start of its carry
# chain. The gates are fed by one buffer for each patch of registers.
set patch_size 12000
set patches [dict create]
foreach name [lsort -dictionary [dict keys $counters]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  dict lappend patches "[expr {$x / $patch_size}] [expr {$y / $patch_size}]" $inst
}

# A patch of more registers than one buffer serves is split in rows
set patch_limit 24
set chunks {}
foreach key [lsort -dictionary [dict keys $patches]] {
  set registers {}
  foreach inst [dict get $patches $key] {
    lassign [$inst getLocation] x y
    lappend registers [list $y $x $inst]
  }
  set registers [lsort -integer -index 0 $registers]
  set parts [expr {([llength $registers] + $patch_limit - 1) / $patch_limit}]
  set step  [expr {([llength $registers] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $registers]} {incr first $step} {
    set chunk {}
    foreach entry [lrange $registers $first [expr {$first + $step - 1}]] {
      lappend chunk [lindex $entry 2]
    }
    lappend chunks $chunk
  }
}

set patch_index 0
foreach chunk $chunks {
  set patch_net [add_net eco_clr_patch_$patch_index]
  add_cell BUFx4_ASAP7_75t_R eco_clr_patch_${patch_index}_cell \
    [dict create A $clear_n Y $patch_net]
  foreach inst $chunk {
    regexp {count\[(\d+)\]} [plain_name $inst] -> bit
    set d_pin  [$inst findITerm D]
    set d_net  [$d_pin getNet]
    set gated  [add_net eco_clr_d_$bit]
    $d_pin disconnect
    $d_pin connect $gated
    add_cell AND2x2_ASAP7_75t_L eco_clr_gate_$bit \
      [dict create A $d_net B $patch_net Y $gated]
  }
  puts $report [format "eco_clr_patch_%-3d %3d registers" $patch_index [llength $chunk]]
  incr patch_index
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it meets on the nets
# of the given pins. A D gate sits between its register and the logic
# that drives it, and a patch buffer among its gates. The start cells are
# fixed, and only the new cells are legalized into the free sites.
proc pin_centre {inst pins} {
  set x 0
  set y 0
  set count 0
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$cell getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

# A tap starts on its register
proc register_centre {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "ECO: no driver on the input of [$inst getName]"
}

proc centre_pins {inst} {
  set name [$inst getName]
  if {[string match eco_clr_gate_* $name]} {
    return {Y A}
  }
  if {[string match eco_clr_patch_* $name]} {
    return {Y}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set start_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

# The taps and D gates first, which meet only start cells, then the patch
# buffers among the gates, then the decode, twice so that it sees its
# final loads
set taps    {}
set gates   {}
set buffers {}
set decode  {}
foreach inst $added {
  switch -glob [$inst getName] {
    eco_clr_tap_*   { lappend taps $inst }
    eco_clr_gate_*  { lappend gates $inst }
    eco_clr_patch_* { lappend buffers $inst }
    default         { lappend decode $inst }
  }
}
foreach inst $taps {
  lassign [register_centre $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [concat $gates $buffers $decode $decode] {
  lassign [pin_centre $inst [centre_pins $inst]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

puts $report "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-22s %-20s %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ---------------------------------------------------------------------------
# Global route of the touched nets
# ---------------------------------------------------------------------------

# Every net that lost or gained a pin loses its wires, so that it is routed
# again whole from the new guides
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "nets touched: [dict size $touched], wires removed: $rerouted"
close $report

global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)
write_db $::env(ECO_OUT_ODB)
