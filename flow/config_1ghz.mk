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
