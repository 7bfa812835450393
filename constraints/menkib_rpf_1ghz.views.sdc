# ===========================================================================
# menkib_rpf_1ghz.views.sdc : views constraints of the 1 GHz grade
# ===========================================================================

set ::speed_grade 1ghz
source [file join [file dirname [info script]] menkib_rpf.views.sdc]
