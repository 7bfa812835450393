# ===========================================================================
# menkib_rpf.grades.tcl : clock period and port budgets by speed grade
# ===========================================================================

# Times in ps. The control clock runs at half the core clock in both
# grades. The 1 GHz grade keeps the share of the period that each budget
# has at 900 MHz.
set ::speed_grades {
  900 {
    period   1111
    lookup   390
    miss     440
    l2       555
    control  1000
    other    555
  }
  1ghz {
    period   1000
    lookup   351
    miss     396
    l2       500
    control  900
    other    500
  }
}

# A grade's own constraint file names it before it reads the common ones
if {![info exists ::speed_grade]} {
  set ::speed_grade 900
}

proc grade_value {key} {
  return [dict get $::speed_grades $::speed_grade $key]
}
