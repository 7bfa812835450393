# ===========================================================================
# equiv_netlist.tcl : layout netlists for the equivalence check
# ===========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Cells without signal pins (taps, fillers, decaps) carry no logic and have
# no timing view, so they are left out of both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VERILOG_FILE)

# Check copy
# The ports are removed from the block in memory only. Their nets stay as
# internal wires, so the chain tails still load the last flops.
set removed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach pattern $::env(REMOVE_PORTS) {
    if {$name eq $pattern || [string match "$pattern\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $port
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  error "equiv netlist: no port matches $::env(REMOVE_PORTS)"
}

write_verilog -remove_cells $physical $::env(CHECK_FILE)
puts "Equivalence netlist: $removed ports removed, [llength $physical] cell types left out"
