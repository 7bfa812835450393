# ===========================================================================
# final_pre.tcl : supply layer resistance for the drop analysis
# ===========================================================================

# The platform gives M8, M9 and the cut above M9 no resistance, which stops
# the grid analysis (PSM-0021). The metals take the extraction rules'
# values and the cut that of V8.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_rc -via V9 -resistance 6.3e-3
