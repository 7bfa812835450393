#!/usr/bin/env tclsh
# ===========================================================================
# scan_shift_sim.tcl : scan shift simulation of the stitched netlist
# ===========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

set results [file join $root build flow results asap7 menkib_rpf base]
set options [dict create \
  netlist [file join $results 3_place.v] \
  chains  [file join $results scan_chains.tsv] \
  top     menkib_rpf \
  work    [file join $root build scan sim] \
  seed    1]
foreach {name value} $argv {
  set name [string trimleft $name -]
  if { ![dict exists $options $name] } {
    puts stderr "usage: scan_shift_sim.tcl \[-netlist FILE\] \[-chains FILE\]\
      \[-top NAME\] \[-work DIR\] \[-seed N\]"
    exit 2
  }
  dict set options $name $value
}
dict with options {}

set verilator [expr { [info exists env(VERILATOR)] ? $env(VERILATOR) : "verilator" }]
set yosys     [expr { [info exists env(YOSYS)] ? $env(YOSYS) : "yosys" }]
if { [info exists env(PLATFORM_DIR)] } {
  set platform $env(PLATFORM_DIR)
} else {
  set platform [file join $env(FLOW_HOME) platforms asap7]
}

proc fail { message } {
  puts stderr "scan shift: $message"
  exit 1
}

foreach file [list $netlist $chains] {
  if { $file == "" || ![file readable $file] } {
    fail "cannot read '$file'"
  }
}
file mkdir $work

# ---------------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------------

set lengths [lrepeat 16 0]
set handle [open $chains]
gets $handle
while { [gets $handle line] >= 0 } {
  lassign [split $line "\t"] chain position kind
  if { $kind == "flop" } {
    lset lengths $chain [expr { [lindex $lengths $chain] + 1 }]
  }
}
close $handle
if { [lsearch -exact $lengths 0] >= 0 } {
  fail "an empty chain in $chains: $lengths"
}

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

set handle [open $netlist]
set text [read $handle]
close $handle
set cells [dict create]
foreach {- cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(} $text] {
  dict set cells $cell 1
}
foreach word { module input output inout wire assign } {
  dict unset cells $word
}
unset text

# Logic cells come from the kit's typical Liberty, read afresh into the
# work folder. Liberty gives no function for a clock gate, so the gates and
# the macros take the project's own models.
set liberty {}
foreach flavor { R L SL } {
  if { [llength [dict filter $cells key *_ASAP7_75t_$flavor]] == 0 } {
    continue
  }
  set tag [dict get { R RVT L LVT SL SLVT } $flavor]
  foreach group { SEQ INVBUF SIMPLE AO OA } {
    lappend liberty {*}[glob [file join $platform lib NLDM \
      asap7sc7p5t_${group}_${tag}_TT_nldm_2*.lib*]]
  }
}
set script "read_liberty -ignore_miss_func -ignore_miss_dir [join $liberty { }];\
  write_verilog -noattr [file join $work liberty_cells.v]"
if { [catch { exec {*}$yosys -q -p $script 2>@1 } message] } {
  fail "cell models: $message"
}
set models [list [file join $work liberty_cells.v]]

set handle [open [file join $work liberty_cells.v]]
set modeled [regexp -all -inline -line {^module ([A-Za-z0-9_]+)} [read $handle]]
close $handle
set known [dict create]
foreach {- name} $modeled {
  dict set known $name 1
}

set gate_model [file join $root rtl models ICGx2_ASAP7_75t_R.v]
set stubs {}
foreach cell [dict keys $cells] {
  if { [dict exists $known $cell] } {
    continue
  }
  set own [file join $root rtl models $cell.v]
  if { [file exists $own] } {
    lappend models $own
  } elseif { [string match ICG* $cell] } {
    set handle [open $gate_model]
    set body [read $handle]
    close $handle
    set copy [file join $work $cell.v]
    set handle [open $copy w]
    puts $handle [string map [list ICGx2_ASAP7_75t_R $cell] $body]
    close $handle
    lappend models $copy
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $cell] } {
    lappend stubs "module $cell ();\nendmodule"
  } else {
    fail "no model for cell $cell"
  }
}
set handle [open [file join $work physical_cells.v] w]
puts $handle [join $stubs "\n\n"]
close $handle
lappend models [file join $work physical_cells.v]

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

set build [file join $work obj]
file delete -force $build
set command [list {*}$verilator --binary --timing -j 4 \
  --top-module scan_shift_sim -Mdir $build -o scan_shift_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
  --x-assign unique --x-initial unique \
  +define+SCAN_TOP=$top \
  {*}$models $netlist [file join $root scripts scan_shift_sim.sv]]
if { [catch { exec {*}$command > [file join $work build.log] 2>@1 } message] } {
  fail "build failed, see [file join $work build.log]"
}

set arguments [list +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed]
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend arguments +length$chain=[lindex $lengths $chain]
}
set status [catch { exec [file join $build scan_shift_sim] {*}$arguments 2>@1 } output]
puts $output
if { $status != 0 || ![regexp {scan shift: 16 passed, 0 failed} $output] } {
  fail "chains did not shift"
}
