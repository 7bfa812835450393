# ===========================================================================
# config_1ghz.mk : layout flow settings of the 1 GHz grade
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_ROOT)/constraints/menkib_rpf_1ghz.func.sdc

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The SLVT views are loaded so that the flavor step can give SLVT to cells
# of the paths that need it. Repair never picks SLVT by itself.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_pre.tcl

# Band stacks on one strap in four, fed by M3 stripes, to free M4 in the band
export BAND_STACKS = fed

# M6 straps over the region buffers at 5.4 um, M7 at 2.7 um for the drop
export BUFFER_GRID = open_m6

# Buffers 2 and 3 east by 8.1 um, where fewer wires cross below the tier
export EAST_PAIR_SHIFT = 8.1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Crossbar band at 65% density, to leave M2 and M4 to the lane words
export BAND_DENSITY = 65

# ---------------------------------------------------------------------------
# Flavor step
# ---------------------------------------------------------------------------

# After the repair of the clock-tree stage and again on the global routes,
# cells of paths under the setup margin move one flavor faster (RVT to
# LVT, then LVT to SLVT). A swap that would take hold through the cell
# under the hold margin is refused. Margins in ps.
export VT_SETUP_MARGIN = 30
export VT_HOLD_MARGIN  = 15
export VT_MAX_ROUNDS   = 30

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Rows that hold SLVT cells need fillers of that implant too
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
