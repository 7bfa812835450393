# ===========================================================================
# config.mk : layout flow settings for menkib_rpf
# ===========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = menkib_rpf
export DESIGN_NICKNAME = menkib_rpf
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step, and the flow only
# reads it. SCAN_ENABLE_FREE leaves scan_en untimed by case analysis, so that
# shift paths get hold repair at the core clock.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/flow/synth/menkib_rpf.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/menkib_rpf.func.sdc
export FLOW_SDC_FILE        = $(SDC_FILE)
export SCAN_ENABLE_FREE     = 1

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT
export CORNER        = WC
export CORNERS       = slow fast

MACRO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS    = $(MACRO_LIB_DIR)/fakeram_256x64.lib $(MACRO_LIB_DIR)/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x64.lef $(MACRO_LEF_DIR)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets its own list after this file, so this one is an
# override. Repair may size the scan flops, but never uses DFFHQx4, which
# has no scan twin, nor adds clock gates or falling-edge scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The fakeregfile has no layout, so the GDS merge must accept it empty
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline at RTL freeze: (6,359 um2 of cells + 12,172 um2 of macros) / 0.52
# = 35,637 um2 of core. A die of 1.6 times its height, 2.16 um larger than
# the core on every side, gives a core of 240.192 x 148.50 um = 35,669 um2
# on the site and row grid, in a die of 244.512 x 152.82 um.
export DIE_AREA  = 0 0 244.512 152.82
export CORE_AREA = 2.16 2.16 242.352 150.66

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/pdn_post.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/global_place_post.tcl
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/resize_post.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/detail_place_post.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# LVT buffers only. By the tree builder's estimate they took the latest
# registers from 368 to 292 ps at SS, against the RVT buffers that it
# picked by itself.
export CTS_BUF_LIST  = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                       BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ROOT_BUF  = BUFx24_ASAP7_75t_L

# The tree builder's own routing rule is left off, because the post-tree
# hook gives the trunk nets a rule of its own.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) \
                  -apply_ndr none $(LAYOUT_CTS_ARGS)

export MIN_CLK_ROUTING_LAYER  = M5
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_post.tcl

# Repair waits for the post-tree hook, which reads the port budgets again
export SKIP_CTS_REPAIR_TIMING = 1

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold is repaired to 10 ps at FF, for the difference between the placed
# estimate and the extracted wires.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signals route on M2 to M7 and reach M1 only at the cell pins. M8 and M9
# carry the supply alone.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_post.tcl

# Decap goes into free sites after global routing and before the detailed
# router draws any wire over the rows
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/decap.tcl

# Timing is repaired once more on the extracted routes, by the layout
# tool's own command, which reroutes what it changes.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl

# The kit has no antenna rules, so these rounds of repair find nothing, but
# they stay in the flow for the macros' pins.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Filler cells only, because decap placed after detailed routing can break
# the spacing to wires already drawn over the rows. The platform appends its
# decap cells of the second flavour to a plain setting, so this one is an
# override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export POST_FILLCELL_TCL = $(PROJECT_ROOT)/flow/fill_post.tcl

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_post.tcl
