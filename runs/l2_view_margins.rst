.. ===========================================================================
.. l2_view_margins.rst : views timed alike and given input margins
.. ===========================================================================

=====================================
Run l2: input margins of the views
=====================================

Release 1.2 passed the sign-off, but its own level-above check failed on
one figure. Through the Liberty view in the chip harness the SS hold into
the ``miss_*`` inputs read 52.7 ps, against 44.2 ps in flat timing of the
routed block, 8.5 ps above it and over the 7.0 ps that the check allowed.
This run traced the difference to two effects, removed the first from the
comparison and fixed the second in the views. The layout is that of
release 1.2. The routed DEF has the checksum of run s16 (``99dca53f``),
the LEF is unchanged to the byte, and the GDS, streamed from that DEF by
the same merge, compares equal with ``strmcmp`` to the one that run s18
built in a clean clone (the files differ in bytes only in the library's
time stamps). Run s18 gave every figure of this run again.

1 Cause
=======

The worst flat path runs from ``miss_pc[12]`` through the hold buffer
``input1005`` into ``u_tracker.miss_region[4]``. The following lines are
from its flat report at SS, first with the functional constraints as
signed off and then with the ``clk`` port left without its driving cell::

   with cell     256.0 ^ u_installer.g_queue[1].g_entry[12].stored[60]$_SDFF_PP0_/CLK   (budget reference)
                 285.1 ^ u_tracker.miss_region[4]$_DFF_P_/CLK                          (capture)
                  44.5   slack (MET)
   without cell  227.6 ^ u_installer.g_queue[2].g_entry[15].stored[58]$_SDFF_PP0_/CLK
                 253.6 ^ u_tracker.miss_region[4]$_DFF_P_/CLK
                  47.6   slack (MET)

The flat constraints drive ``clk`` through a BUFx4 cell, whose early and
late derates delay the reference 28.4 ps and the capture 31.5 ps, so the
cell alone takes 3.1 ps from every hold figure and gives the same to every
setup figure. The harness has no such cell, and a chip's own tree drives
the pin. This difference belongs to the comparison, and it showed as the
uniform 3 ps by which every SS figure of release 1.2 read above flat.

The rest lies in the model. The chip's driver sees the model's lumped pin
capacitance of 9.66 fF, where flat timing gives it the routed RC net, and
the model's hold arc follows from the slower slew at the port::

   flat      10.0  237.6 v miss_pc[12] (in)        slew 34.0 ps, 43.0 ps at input1005/A
   harness   13.4  393.7 v miss_pc[12] (in)        driver into 9.66 fF
   harness  180.8  341.0   library hold time       flat equivalent 182.0 ps

The driver reads 3.4 ps slower and the arc 1.2 ps shorter, which leaves
the view 5.1 ps above flat once the clock driver is gone. The largest such
difference at SS is 6.0 ps, on ``miss_pc[6]``, whose net to its first cell
is the longest of the group.

2 Fix
=====

The flat side of the comparison now reads the functional constraints with
a driving cell on every data input but none on ``clk``
(``scripts/level_above.tcl``), as the harness and the views are timed.

Each corner's raw model is timed in the harness port by port, and
``flow/view_margins.tcl`` raises the setup and hold arcs of every input
by the amount by which it reads above flat timing of the routed block,
rounded up to 0.1 ps. No arc is lowered. The margins of each corner are
handed off beside the views in ``menkib_rpf_slow_margins.tsv`` and
``menkib_rpf_fast_margins.tsv``. The step printed::

   view_margins: 665 of 701 inputs raised, largest setup 0.5 ps, hold 6.0 ps   (SS)
   view_margins: 106 of 701 inputs raised, largest setup 0.1 ps, hold 3.9 ps   (FF)

The check's allowance had 4 ps for the clock driver and 3 ps for the
lumped capacitance. It now allows 3.0 ps above flat timing and keeps
7.0 ps below it.

3 Result
========

The following table gives each figure before and after, view against flat
timing without the common-path credit, in ps, with the difference in
brackets. Before is release 1.2 as run s16 judged it. After is this run,
in which the flat side has no ``clk`` cell and the views carry the
margins.

=============  ==========  ======================  ======================  ======================  ======================
Group          Figure      SS before               SS after                FF before               FF after
=============  ==========  ======================  ======================  ======================  ======================
``lkp_*``      setup in    450.5 / 447.7 (+2.8)    450.5 / 450.7 (-0.2)    567.0 / 567.3 (-0.3)    567.0 / 568.3 (-1.3)
``lkp_*``      setup out   182.0 / 179.1 (+2.9)    182.0 / 182.2 (-0.2)    401.5 / 401.1 (+0.4)    401.5 / 402.1 (-0.6)
``lkp_*``      hold in     83.3 / 79.6 (+3.7)      82.7 / 82.7 (+0.0)      29.6 / 28.8 (+0.8)      29.6 / 29.8 (-0.2)
``lkp_*``      hold out    85.7 / 82.3 (+3.4)      85.7 / 85.3 (+0.4)      29.7 / 29.2 (+0.5)      29.7 / 30.2 (-0.5)
``miss_*``     setup in    239.5 / 236.5 (+3.0)    239.5 / 239.6 (-0.1)    421.0 / 420.8 (+0.2)    421.0 / 421.7 (-0.7)
``miss_*``     setup out   387.7 / 384.5 (+3.2)    387.7 / 387.6 (+0.1)    514.9 / 514.3 (+0.6)    514.9 / 515.3 (-0.4)
``miss_*``     hold in     52.7 / 44.2 (+8.5)      47.3 / 47.3 (+0.0)      23.9 / 21.8 (+2.1)      22.8 / 22.8 (+0.0)
``miss_*``     hold out    123.4 / 119.9 (+3.5)    123.4 / 123.0 (+0.4)    51.4 / 51.1 (+0.3)      51.4 / 52.0 (-0.6)
``l2_*``       setup in    67.6 / 64.2 (+3.4)      67.2 / 67.2 (+0.0)      284.4 / 283.9 (+0.5)    284.4 / 284.8 (-0.4)
``l2_*``       setup out   202.3 / 199.5 (+2.8)    202.3 / 202.5 (-0.2)    363.4 / 363.0 (+0.4)    363.4 / 364.0 (-0.6)
``l2_*``       hold in     66.5 / 63.0 (+3.5)      66.0 / 66.0 (+0.0)      21.9 / 21.1 (+0.8)      21.9 / 22.0 (-0.1)
``l2_*``       hold out    116.3 / 113.0 (+3.3)    116.3 / 116.1 (+0.2)    47.9 / 47.5 (+0.4)      47.9 / 48.4 (-0.5)
``axi_*``      setup in    800.7 / 797.2 (+3.5)    800.7 / 800.8 (-0.1)    1000.1 / 998.8 (+1.3)   1000.1 / 1000.1 (+0.0)
``axi_*``      setup out   818.1 / 814.9 (+3.2)    818.1 / 818.5 (-0.4)    1008.1 / 1007.2 (+0.9)  1008.1 / 1008.4 (-0.3)
``axi_*``      hold in     53.4 / 51.5 (+1.9)      53.4 / 55.1 (-1.7)      15.2 / 15.4 (-0.2)      15.2 / 16.7 (-1.5)
``axi_*``      hold out    93.1 / 89.6 (+3.5)      93.1 / 93.2 (-0.1)      36.4 / 35.1 (+1.3)      36.4 / 36.4 (+0.0)
``ctl_phase``  setup out   257.2 / 254.1 (+3.1)    257.2 / 257.1 (+0.1)    386.9 / 386.5 (+0.4)    386.9 / 387.4 (-0.5)
``ctl_phase``  hold out    131.1 / 127.9 (+3.2)    131.1 / 131.0 (+0.1)    60.0 / 59.6 (+0.4)      60.0 / 60.5 (-0.5)
``rst_n``      setup in    249.2 / 246.1 (+3.1)    249.2 / 249.2 (+0.0)    393.8 / 393.6 (+0.2)    393.8 / 394.6 (-0.8)
``rst_n``      hold in     136.7 / 132.2 (+4.5)    135.2 / 135.2 (+0.0)    45.4 / 44.1 (+1.3)      45.1 / 45.1 (+0.0)
``scan_*``     setup in    266.1 / 263.4 (+2.7)    266.1 / 266.5 (-0.4)    398.5 / 398.8 (-0.3)    398.5 / 399.7 (-1.2)
``scan_*``     setup out   243.1 / 239.8 (+3.3)    243.1 / 242.9 (+0.2)    371.4 / 370.9 (+0.5)    371.4 / 371.8 (-0.4)
``scan_*``     hold in     53.5 / 48.4 (+5.1)      51.4 / 51.4 (+0.0)      27.7 / 25.8 (+1.9)      26.7 / 26.7 (+0.0)
``scan_*``     hold out    87.5 / 84.3 (+3.2)      87.5 / 87.3 (+0.2)      33.9 / 33.5 (+0.4)      33.9 / 34.5 (-0.6)
=============  ==========  ======================  ======================  ======================  ======================

The check passes every figure. The views now read at most 0.4 ps above
flat timing (``lkp_*`` hold out at SS) and at most 1.7 ps below it
(``axi_*`` hold in at SS). Every figure below flat is that of the raw
model, since the margins only raise arcs, and lies within the 7.0 ps that
the check allowed before. Outputs got no margin and needed none.

The check's bad-input case in ``tests/cases/level_above`` still fails,
now on 16 figures at SS and one at FF, among them the ``lkp_*`` output setup 23.1 ps
above flat.

4 Not compared
==============

The margins are measured with the harness's driver, BUFx4_ASAP7_75t_L,
the driver that the port budgets assume. A weaker chip driver sees less
resistive shielding, so its hold through the view would come closer to
flat timing, and a stronger one could read up to the shielding's share
above it. The harness has one instance and no chip tree, so OCV on the
chip's own tree and the placement of the block were not exercised. The
TT corner has no view.
