# ===========================================================================
# scan_swap.tcl : swap every flip-flop for its scan twin
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ---------------------------------------------------------------------------
# Flip-flops and their twins
# ---------------------------------------------------------------------------

# A kit flop DFF{H,L}Q{N,}x<n> maps to SDF{H,L}x<n> of the same threshold
# voltage. The scan flops only have QN, so a flop with Q gets an inverter
# behind its twin to keep the register's polarity.
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x([0-9]+)_(ASAP7_.*)$} $cell -> edge has_qn drive flavor] } {
    if { [regexp {^(DFF|SDF)} $cell] && ![regexp {^SDF[HL]x} $cell] } {
      lappend refused "[$inst getName] ($cell)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_${flavor}]
  if { $twin == "NULL" } {
    lappend refused "[$inst getName] ($cell)"
    continue
  }
  lappend flops [list $inst $twin [expr { $has_qn == "N" }] $flavor]
}

# Registers with an asynchronous set or reset, and multi-bit flops, have no
# scan twin in the kit. The design resets synchronously, so any such cell is
# a synthesis fault and stops the flow here.
if { [llength $refused] > 0 } {
  error "scan swap: no scan twin for [llength $refused] flops:\
    [join [lrange $refused 0 9] {, }]"
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# odb cannot swap masters whose pin lists differ, so each flop is rebuilt
# under its own name with the same connections and placement.
set swapped  0
set inverted 0
array set by_cell {}
foreach flop $flops {
  lassign $flop inst twin has_qn flavor
  set name     [$inst getName]
  set clk_net  [[$inst findITerm CLK] getNet]
  set d_net    [[$inst findITerm D] getNet]
  set q_net    [[$inst findITerm [expr { $has_qn ? "QN" : "Q" }]] getNet]
  set placed   [$inst isPlaced]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set module   [$inst getModule]
  set keep     [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan
  }
  if { $placed } {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  if { $keep } {
    $scan setDoNotTouch 1
  }

  if { $clk_net != "NULL" } {
    [$scan findITerm CLK] connect $clk_net
  }
  if { $d_net != "NULL" } {
    [$scan findITerm D] connect $d_net
  }
  [$scan findITerm SE] connect $scan_en_net

  if { $has_qn } {
    set qn_net $q_net
    if { $qn_net == "NULL" } {
      set qn_net [odb::dbNet_create $block "scan_qn_$swapped"]
    }
  } else {
    set qn_net [odb::dbNet_create $block "scan_qn_$swapped"]
    set inverter [odb::dbInst_create $block \
      [$db findMaster INVx2_$flavor] "scan_inv_$swapped"]
    if { $placed } {
      $inverter setLocation {*}$location
      $inverter setPlacementStatus PLACED
    }
    [$inverter findITerm A] connect $qn_net
    if { $q_net != "NULL" } {
      [$inverter findITerm Y] connect $q_net
    }
    incr inverted
  }
  [$scan findITerm QN] connect $qn_net

  # Each flop shifts from its own output until the chains are stitched
  # after global placement. A loop adds no wire and pulls no cell towards
  # the scan ports while the cells are spread.
  [$scan findITerm SI] connect $qn_net

  incr by_cell([$twin getName])
  incr swapped
}

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------

# Gates inferred by synthesis may have SE tied low. Every gate must open in
# shift, so SE moves to scan_en and a tie cell left without load is removed.
set gates_moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == $scan_en_net } {
    continue
  }
  $enable disconnect
  $enable connect $scan_en_net
  incr gates_moved
  if { $net == "NULL" || [llength [$net getITerms]] > 1 } {
    continue
  }
  foreach term [$net getITerms] {
    set driver [$term getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "Scan swap: $swapped flops, $inverted behind inverters,\
  $gates_moved clock gates moved to scan_en"
foreach cell [lsort [array names by_cell]] {
  puts [format "  %-24s %6d" $cell $by_cell($cell)]
}
