.. ===========================================================================
.. h1_to_h3_grade_1ghz.rst : first layouts of the 1 GHz grade
.. ===========================================================================

==============================================
Runs h1 to h3: layouts of the 1 GHz grade
==============================================

Runs h1 to h3 lay the release 1.3 RTL out at 1 GHz by the whole flow, in
``build/grade_1ghz`` beside the 900 MHz block, with ``make GRADE=1ghz``
at the flow's fixed 8 threads. Synthesis at 1,000 ps gives 39,837 cells
(39,421 at 1,111 ps) and meets the clock with 2 ps to spare by its own
estimate. The gap before these runs is run t1 (``t1_gap_1ghz.rst``), and
the plan is the 1 GHz speed-grade plan.

1 Runs
======

The following table gives each run's figures: setup and hold from the
flow's own timing at each stage, then the sign-off's slack check at SS
and FF where it was run, the global-route overflow and the SLVT share of
the standard cells.

=====  ========================================  ================  ================  ================  ==========  ==========
Run    Change                                    Placed, setup     Tree, setup       Routed, setup     Overflow    SLVT
                                                 ps                ps                and hold ps       tracks      cells
=====  ========================================  ================  ================  ================  ==========  ==========
h1     release 1.4 flow at 1 GHz, SLVT views     -33.5             +2.4              stopped at fill   419         182 after
       loaded                                                                                                      the tree
h2     restricted cells from the floorplan on,   +12.2             +30.1             +39.9 / +13.9     598         167, 0.27%
       flavor step, SLVT fillers                                                     (sign-off)
h3     h2, hold buffers kept from the step,      -13.8             +30.1             +43.6 / +14.7     95          354, 0.57%
       floorplan of run o4                                                           (sign-off)
=====  ========================================  ================  ================  ================  ==========  ==========

2 Run h1
========

Run h1 took the release 1.4 flow to 1 GHz with the SLVT views loaded and
SLVT cells barred from repair. The floorplan step's own repair runs before
any stage sets the barred cells, and gave 2,147 cells SLVT, 153 of them
scan flops; later stages left 182. Detailed routing ended without a
violation, and the fill stage stopped::

   [ERROR DPL-0050] No fillers found for SLVTN.

The rows that hold SLVT cells need fillers of that implant, which the fill
list left out. Global routing ended 419 tracks over capacity, against 296
for release 1.4 on the same floorplan.

3 Run h2
========

Run h2 sets the barred cells before the floorplan's repair
(``flow/floorplan_pre.tcl``), adds the flavor step after the tree's repair
and on the global routes, and SLVT fillers. Placement then met setup by
+12.2 ps. The following table gives the two flavor steps from their
reports.

=====================  ==================  ==================
Figure                 After the tree      On global routes
=====================  ==================  ==================
Setup before, after    -1.8, +30.1 ps      +9.8, +30.2 ps
Hold at FF             +10.0 ps            +10.1 ps
Endpoints under 30 ps  133                 97
RVT to LVT             93                  24
LVT to SLVT            92                  78
Rounds                 8                   6
=====================  ==================  ==================

The sign-off's slack and electrical checks passed at 1 GHz (``--only
slack,electrical``): setup +39.9 ps at SS, hold +13.9 ps at FF. The worst
setup path runs from ``l2_fill_valid`` to the predecoder's fill clock gate,
whose clock pin arrives 158.8 ps before the reference register's. Global
routing ended 598 tracks over capacity. The own checks passed (clock
insertion and skew, utilization, hold buffers 8.01% of cell area, SLVT
0.27% of cells, four-state reset, scan shift through 16 chains, the
level-above table with 48 figures), and a whole sign-off run was started
on it.

4 Run h3
========

Run h3 is run h2 with the floorplan and grid of run o4
(``o1_to_o4_overflow_1ghz.rst``: the thinned band stacks fed by M3
stripes, the region buffers' M6 straps at 5.4 um, the band at 65% density
during placement and region buffers 2 and 3 moved 8.1 um east), and with
hold buffers kept out of the flavor step (design review, H8). The east
pair's reads start 8.1 um further from the lane logic, so placement ended
at -13.8 ps, and the flavor step after the tree started from -18.3 ps
with 673 endpoints under 30 ps. The following table gives both steps.

=====================  ==================  ==================
Figure                 After the tree      On global routes
=====================  ==================  ==================
Setup before, after    -18.3, +30.1 ps     +18.5, +30.0 ps
Hold at FF             +10.0 ps            +10.2 ps
Endpoints under 30 ps  673                 59
RVT to LVT             280                 26
LVT to SLVT            318                 69
Refused for hold       2                   0
Rounds                 7                   12
=====================  ==================  ==================

Global routing ended 95 tracks over capacity (M2 5, M4 12, M6 78), a
sixth of run h2's 598, and detailed routing with no violation. The
sign-off's slack, electrical, power and drop checks (``--only
slack,electrical,power,ir``) passed, and the own checks passed on the
build. The following table sets the figures of h3 beside those of h2 and
of release 1.4.

==============================  ==================  ==================  ==================
Figure                          Release 1.4 (s30)   h2                  h3
==============================  ==================  ==================  ==================
Setup, SS / TT / FF             +48.4 / +205.6 /    +39.9 / -- / --     +43.6 / +188.1 /
                                +288.6 ps                               +252.8 ps
Hold, SS / TT / FF              +32.6 / +24.0 /     +39.6 / +24.9 /     +38.8 / +23.3 /
                                +14.3 ps            +13.9 ps            +14.7 ps
Shift setup, SS                 +4,787 ps           --                  +4,828 ps
SLVT cells                      0                   167 (0.27%)         354 (0.57%)
Hold buffers, cell area         7.86%               8.01%               8.15%
Skew, clk and ctl_clk at SS     52.4 and 3.9 ps     67.8 and 2.5 ps     62.2 and 15.9 ps
Leakage at SS                   2.917 mW            2.94 mW             2.997 mW
Total power                     98.74 mW            110.2 mW            109.8 mW
Drop, VDD / VSS                 1.03% / 1.16%       1.15% / 1.29%       1.23% / 1.55%
Overflow                        296 tracks          598 tracks          95 tracks
==============================  ==================  ==================  ==================

The worst setup path of h3 runs from ``u_installer.candidate_key[6]``
into ``u_counters.count[381]``, and the worst hold at FF is +14.7 ps. The
worst drop lies inside region buffer 3 on VSS, not in the crossbar band.
The level-above table passed all 48 figures at the grade's budgets, worst
+70.8 ps of setup (L2 inputs at SS) and +16.1 ps of hold (control inputs
at FF), with the views at most 1.8 ps above flat timing. The LEF differs
from release 1.4's by the ``SLVTN`` and ``SLVTP`` obstructions alone
(``cmp`` and ``diff`` of the two views). Run h3 is the 1.5 candidate; its
whole sign-off is run s33. A whole sign-off run of h2 (run s32) passed every check but
the record, which held no figures of the grade yet.

5 Unchecked
===========

The TT and FF setup of run h2 were not read. The skew figures are the own
clock check's on the routed layout with the views' parasitics; h2's leakage
and drop came from a drop check run on its build outside these steps. No
ECO stage was needed: no sign-off check of h3 failed.
