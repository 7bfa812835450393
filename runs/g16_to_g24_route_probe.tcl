# ===========================================================================
# g16_to_g24_route_probe.tcl : global route alone on a clock-tree database
# ===========================================================================

# Global routing of a run's 4_cts.odb, with the flow's layers and
# adjustment, after an optional change to the supply shapes, for the table
# of section 1 of g16_to_g24_band_stacks.rst. Run with the router's
# executable (tools/README.rst), 3 threads:
#
#   PROBE_DB=... PROBE_CHANGE=... PROBE_REPORT=... <router> -threads 3 -exit g16_to_g24_route_probe.tcl
#
# PROBE_CHANGE is one of
#   none          the database as it is
#   band_buffers  core-strap vias (M2-M3, M3-M4, M4-M5) in the crossbar
#                 band over each region buffer's x range removed
#   band_quarter  the same vias and their M3 and M4 pads in the band east
#                 of x = 36 um removed but on one strap column in four,
#                 staggered by rail
#   buffer_m6     M6 shapes and the M5-M6 and M6-M7 vias within 1 um of a
#                 region buffer removed

read_db $::env(PROBE_DB)
set change $::env(PROBE_CHANGE)
set block [ord::get_db_block]
set core [$block getCoreArea]

set buffers {}
set tier_lly {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend buffers [$inst getBBox]
  } elseif {$master eq "fakeram_256x64"} {
    if {$tier_lly eq "" || [[$inst getBBox] yMin] < $tier_lly} {
      set tier_lly [[$inst getBBox] yMin]
    }
  }
}
if {[llength $buffers] != 4} {
  error "probe: [llength $buffers] region buffers found, not 4"
}
set band_lly [lindex [lsort -integer [lmap b $buffers {$b yMax}]] end]

proc over_buffer {x buffers margin} {
  foreach b $buffers {
    if {$x >= [$b xMin] - $margin && $x <= [$b xMax] + $margin} {
      return $b
    }
  }
  return {}
}

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layer "via[[$via getTopLayer] getName]"
      } else {
        set layer [[$box getTechLayer] getName]
      }
      set in_band [expr {$y > $band_lly && $y < $tier_lly}]
      switch $change {
        none {
          set cut 0
        }
        band_buffers {
          set cut [expr {$in_band && $layer in {viaM3 viaM4 viaM5}
                         && [over_buffer $x $buffers 0] ne ""}]
        }
        band_quarter {
          set column [expr {($x - [$core xMin]) / 5400}]
          set rail [expr {(($y - [$core yMin]) + 135) / 270 / 2}]
          set cut [expr {$in_band && $layer in {viaM3 viaM4 viaM5 M3 M4}
                         && [$box xMin] > 36000 && ($column + $rail) % 4}]
        }
        buffer_m6 {
          set cut 0
          if {$layer in {M6 viaM6 viaM7}} {
            foreach b $buffers {
              if {[$box xMin] >= [$b xMin] - 1000 && [$box xMax] <= [$b xMax] + 1000
                  && [$box yMin] >= [$b yMin] - 1000 && [$box yMax] <= [$b yMax] + 1000} {
                set cut 1
              }
            }
          }
        }
        default {
          error "probe: unknown change $change"
        }
      }
      if {$cut} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$change ne "none" && $removed == 0} {
  error "probe: the change $change removed no shape"
}
puts "probe: $change removed $removed supply shapes"

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M5-M7
set_routing_layers -signal M2-M7
pin_access
global_route -congestion_report_file $::env(PROBE_REPORT) -congestion_iterations 30 \
  -verbose -allow_congestion
