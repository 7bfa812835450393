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

# Clock tree options of the layout tool: skew bound and slew aim at the
# registers in ps, and pin latencies built as skew for the macros' early
# clock. The tool spends skew on timing unless -max_skew bounds it. At a
# slew aim of 60 ps the routed clock pins reached 57 ps at TT, against a
# sign-off limit of 60. The area-reduced derivative aims at 40 ps: at
# 50 ps its denser rows gave a tree of ten levels whose latest registers,
# behind the queue entries' clock gates, arrived at 375.8 ps at SS with
# routed wires (run c6), over the 350 ps limit; at 40 ps the tree had
# eight levels and they arrived at 339.0 ps (run c7).
LAYOUT_CTS_SLEW = $(if $(filter compact,$(GRADE)),40,50)
LAYOUT_CTS_ARGS = -max_skew 50 -max_slew $(LAYOUT_CTS_SLEW) -latency_as_skew

# ---------------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------------

SIMULATOR   = poppy
EQUIVALENCE = eqcheck
