.. ===========================================================================
.. s3_signoff.rst : whole sign-off run of the routed layout
.. ===========================================================================

=============================
Run s3: whole sign-off, PASS
=============================

The whole sign-off run was made on the routed layout of run i3 at commit
``159be02``, with the bench of 30 of 30 and 20 of 20 mutants caught and
the port bits that the function does not need listed. It ended::

  SIGNOFF PASS menkib_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv``. The main ones are given
in the following table.

===============================  ===============  ===============
Figure                           func             shift
===============================  ===============  ===============
Setup slack, SS                  +37.8 ps         +4,815 ps
Setup slack, TT                  +185.3 ps        +4,866 ps
Setup slack, FF                  +266.3 ps        +4,887 ps
Hold slack, SS                   +35.5 ps         +35.5 ps
Hold slack, TT                   +22.3 ps         +22.3 ps
Hold slack, FF                   +12.4 ps         +12.4 ps
===============================  ===============  ===============

The other figures of the run are given in the following table.

===============================  ================
Figure                           Value
===============================  ================
Clock latency, mean              281.3 ps
Clock skew                       39.7 ps
Port-register skew               13.7 ps
Clock-pin slew, TT               35.8 ps
Power at the workload            98.8 mW
Macro power                      86.8 mW
Static drop, worst rail          1.22% (7.7 mV)
Lines and branches covered       99.6% and 99.5%
Mutants caught, all and control  100% and 100%
Synthesized cells                39,345
Placed cells                     54,933
Die and core area                37,366 and 35,669 um2
===============================  ================

The run's notes say what it left out or estimated. Paths through the macros,
power and drop rest on typical-only views and are estimates. The DRC deck
ran on 80 of the die's 400 windows, and 75,040 markers in 14 rules that
stock blocks break too were not judged. LVS traced metal and vias to the
cells' pins with the macros as black boxes, and extracted no device. The
rtl check rests 1 of 32,562 compare points (``u_lookup.r3_multi``) on
20,000 random cycles. Equivalence and the rtl check compare functional
mode only; the scan shift simulation of the project covers the chains
(16 passed, 0 failed on the routed netlist).
