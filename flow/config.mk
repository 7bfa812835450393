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

# Core area from the first full synthesis: (4,715 um2 of cells + 12,172 um2
# of macros) / 0.52 = 32,476 um2, at a width of 1.6 times the height, is
# 227.93 x 142.56 um on the site and row grid. The die adds 2.16 um a side.
export DIE_AREA  = 0 0 232.254 146.88
export CORE_AREA = 2.16 2.16 230.094 144.72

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
