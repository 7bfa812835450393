# ===========================================================================
# tools.mk : tool commands for synthesis, layout and checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_TOOL    = gatesyn
SYNTH_RUN     = $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The layout tool takes OpenROAD's commands and the flow's scripts
LAYOUT_EXE    = /usr/local/bin/laypnr
ROUTE_SUMMARY = grep -h "GRT-9010"

# ---------------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------------

SIMULATOR   = poppy
EQUIVALENCE = eqcheck
