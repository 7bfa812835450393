# ===========================================================================
# menkib_rpf_1ghz.func.sdc : func constraints of the 1 GHz grade
# ===========================================================================

set ::speed_grade 1ghz
source [file join [file dirname [info script]] menkib_rpf.func.sdc]
