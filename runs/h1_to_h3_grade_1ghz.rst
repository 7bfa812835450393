.. ===========================================================================
.. h1_to_h3_grade_1ghz.rst : first layouts of the 1 GHz grade
.. ===========================================================================

==============================================
Runs h1 to h3: layouts of the 1 GHz grade
==============================================

Runs h1 to h3 lay the release 1.3 RTL out at 1 GHz by the whole flow, in
``build/grade_1ghz`` beside the 900 MHz block, with ``make GRADE=1ghz``
at the flow's fixed 8 threads. Synthesis at 1,000 ps gives 39,857 cells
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
       loaded                                                                                                    the tree
h2     restricted cells from the floorplan on,   +12.2             +30.1             +39.9 / +13.9     598         167, 0.27%
       flavor step, SLVT fillers                                                     (sign-off)
h3     h2, hold buffers kept from the step,      -13.8             +30.0             H3_ROUTED         H3_OVF      H3_SLVT
       band and buffer grid of runs o1 to o4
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

H3_SECTION
