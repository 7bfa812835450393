# ===========================================================================
# eco_setup.tcl : libraries, database and constraints of an ECO stage
# ===========================================================================

# Corners as the flow has them, each with the macros' views
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_IN_ODB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Wire values and routing layers of the flow
source $::env(ECO_PLATFORM)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db    [ord::get_db]
