# ===========================================================================
# route_repair.tcl : timing repair on extracted routes
# ===========================================================================

# Global-route estimates put the scan links' clock skew about 10 ps off the
# extracted figure, which left hold at FF within 1 ps of zero. Setup and
# hold are repaired again on extracted wires, rerouting what changes. The
# 8 ps of hold margin covers sign-off's extraction, which read hold about
# 1 ps lower than this one.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin  8 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
