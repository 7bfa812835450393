# ===========================================================================
# eco_route.tcl : detailed route of the nets that the ECO touched
# ===========================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

# The wires that the edit left stand and are loaded as they are. The router
# routes the nets without wires on their new guides and may move neighbours
# to make way.
detailed_route \
  -output_drc $::env(ECO_DRC_REPORT) \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(ECO_OUT_ODB)
