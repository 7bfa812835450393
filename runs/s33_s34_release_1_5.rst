.. ===========================================================================
.. s33_s34_release_1_5.rst : release 1.5 sign-off
.. ===========================================================================

=========================================
Runs s33 and s34: release 1.5 sign-off
=========================================

1 Run s33
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``259fd14`` (build inputs of the 1 GHz layout: ``e20c408``), with
``build/`` an empty folder of the clone, at the flow's fixed 8 threads,
on 15 cores. The clone lay beside the locked limits, so both sign-off runs
compared the lock. The three builds (the block at 900 MHz, the 1 GHz
grade and release 1.2, the start of the block's frozen abstract) ran side
by side and were done after 22 minutes. The routed 900 MHz DEF equals run
s30's (SHA-256 prefix ``4db7272d``) and the routed 1 GHz DEF equals run
h3's (``76cadf82``). The block's sign-off took 29 minutes. The 1 GHz grade's own checks
took 8 minutes and its sign-off 27, and the whole run 1 h 37 min (07:09
to 08:46), against the three hours asked for. The run ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS menkib_rpf_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: PASS

Both lock checks passed (3 of 3 items). The block's figures equal run
s30's to the last digit. The record check of each run wrote its figures
to ``runs/signoff.csv`` instead of comparing them, as ``--record`` does;
the block's rows are unchanged, and the grade's 24 rows are new and
committed. Every own check passed on both layouts: utilization, clock
insertion and skew, hold buffers, SLVT share, four-state reset, the bump
file, scan shift through 16 chains (638 or 639 flops each, 256 bits
checked per chain, no error), the level-above table of each grade, the
tree check (23 files) and the counter proof.

The grade's figures from the sign-off are given in the following table
beside release 1.4's.

==============================  ==================  ==================
Figure                          Release 1.4         1 GHz grade
==============================  ==================  ==================
Setup, func, SS / TT / FF       +48.4 / +205.6 /    +43.6 / +188.1 /
                                +288.6 ps           +252.8 ps
Hold, func, SS / TT / FF        +32.6 / +24.0 /     +38.8 / +23.3 /
                                +14.3 ps            +14.7 ps
Setup, shift, SS / TT / FF      +4,787 / +4,845 /   +4,828 / +4,872 /
                                +4,876 ps           +4,897 ps
Total power                     98.74 mW            109.77 mW
Leakage                         2.917 mW            2.997 mW
Macro power                     86.77 mW            95.75 mW
Drop, worst rail                1.16% (7.3 mV)      1.55% (9.8 mV)
Cell area                       8,921.7 um2         9,170.8 um2
Wire length                     690,960 um          713,004 um
Synthesized cells               39,421              39,837
==============================  ==================  ==================

The own checks of the grade gave insertion delays of 275.2 to 321.4 ps
to the core flops and 281.6 to 297.5 ps to the control flops, skew of
62.2 ps in the clk domain and 15.9 ps in the ctl_clk domain, hold buffers
at 8.15% of cell area, SLVT at 0.57% of the cells, a starting utilization
of 52.1%, and the level-above table at the grade's budgets passing all
48 figures (worst +70.8 ps of setup at the L2 inputs at SS, +16.1 ps of
hold at the control inputs at FF, views at most 1.8 ps above flat
timing). The grade's clock report by domain and by SRAM bank is kept
beside this record, at SS from the own check on the routed layout
(``s33_clock_report_1ghz.txt``) and at FF from the views
(``s33_clock_report_1ghz_fast.txt``).


2 Run s34
=========

``signoff run signoff/menkib_rpf_1ghz.toml --release --out
build/signoff_release`` ran on the build of run s33 in the same clone,
with the locked limits beside it and the figures that s33 recorded, from
08:47 to 09:14, and ended::

   SIGNOFF PASS menkib_rpf_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars the lock check passed (3 of 3 items) and the
record check matched all 26 recorded figures.

3 Unchecked
===========

Neither run judged releases 1.0 to 1.3.1 or the metal-only attempt, which
``make signoff-releases`` builds and judges; they were last judged in run
s30. Global routing of the grade ends 95 tracks over capacity, which no
sign-off check judges (``h1_to_h3_grade_1ghz.rst``). The DRC deck judges
80 of the die's 400 windows.
