.. ===========================================================================
.. grade_1ghz.rst : 1 GHz speed-grade plan
.. ===========================================================================

=====================================
Menkib-RPF 1 GHz speed-grade plan
=====================================

1 Grade
=======

The 1 GHz grade (release 1.5) is the block of release 1.4 closed for the
chip's next speed grade, whose cores run at 1 GHz. The function, the RTL,
the ports, the pins, the pin order and the outline are those of release
1.4, and the chip places it in the same slot. Its LEF is that of release
1.4 with ``SLVTN`` and ``SLVTP`` implant obstructions over the whole
block, as release 1.3.1's was, because SLVT cells are placed. Release 1.4 stays the 900 MHz hand-off: it is built and signed off
beside the grade from the same tree, in a build folder of its own.

Both grades read their clock period and port budgets from one table in
``constraints/menkib_rpf.grades.tcl``. The grade's constraint files
(``constraints/menkib_rpf_1ghz.*.sdc``) name the grade and read the
common files, so the functional, view and harness constraints of the two
grades differ only in the table's entries. ``make GRADE=1ghz`` builds the
grade in ``build/grade_1ghz``, with the flow settings of
``flow/config_1ghz.mk``, which reads those of release 1.4 and changes the
entries that section 5 gives.

2 Targets
=========

The grade's sign-off limits stand in the specification's own limits of
the grade (``signoff/menkib_rpf_1ghz.limits.toml``). Each port budget
keeps the share of the period that it has at 900 MHz: 390 of 1,111 ps is
35.1%, 440 is 39.6%, 555 is 50%, and the control port's 1,000 of 2,222 ps
is 45%. The macro power of the drop analysis scales with the clock, from
4 mW and 2 mW a macro at 900 MHz to 4.444 mW and 2.222 mW, or 80.0 mW for
sixteen tier macros and four region buffers. The sign-off configuration
adds 1.75 mW to each tier macro's own Liberty power, which is about
2.69 mW a clock pin at 1 GHz (1.345 pJ a cycle), the same rule as the
1.6 mW of the 900 MHz block. The targets are given in the
following table beside those of release 1.4.

==============================================  ==================  ==================
Target                                          900 MHz             1 GHz
==============================================  ==================  ==================
Core clock ``clk``, func                        1,111 ps            1,000 ps
Control clock ``ctl_clk``, func                 2,222 ps            2,000 ps
Shift clock                                     10,000 ps           10,000 ps
Uncertainty, setup and hold                     35 and 8 ps         35 and 8 ps
Fetch lookup ``lkp_*``                          390 ps              351 ps
BTB miss ``miss_*``                             440 ps              396 ps
L2 request and fill ``l2_*``                    555 ps              500 ps
Reset, control phase and scan, func             555 ps              500 ps
AXI4-Lite ``axi_*``                             1,000 ps            900 ps
Ports in shift                                  4,000 ps            4,000 ps
Static drop per rail                            at most 2%          at most 2%
Macro power in the drop analysis                at least 72.0 mW    at least 80.0 mW
Signal layers                                   M1 to M7            M1 to M7
Die area                                        at most 37,367 um2  at most 37,367 um2
Lines accepted per 1,000 cycles                 at least 990        at least 990
==============================================  ==================  ==================

The project's own targets do not change with the grade. They are given in
the following table.

==============================================  ==================================
Own target                                      Limit
==============================================  ==================================
Insertion delay, core flops and SRAM clocks     at most 350 ps
Insertion delay, control flops                  at most 420 ps
Skew in each domain                             at most 80 ps
Hold buffers                                    under 10% of standard-cell area
SLVT share                                      at most 35% of cells
LVT share                                       unrestricted
Demand lookup, PC to hit                        5 cycles
Region visible to lookups after last line       within 12 cycles
Starting utilization                            52%
==============================================  ==================================

The lookup latency and the region visibility are cycle counts of the RTL,
which the grade keeps, so they hold at 1 GHz as they do at 900 MHz.

3 Gap
=====

The gap was measured before any change, on the routed release 1.4 layout
(run s30's build, with the hand-off SPEF) timed at SS with the grade's
functional constraints by ``make gap-report`` (``scripts/gap_report.tcl``,
run t1). Setup misses at 1,004 of 22,150 endpoints, worst -61.5 ps, total
-13,948.6 ps. Each endpoint is counted once, in the first group that its
worst path fits: ports by the port that starts or ends it, then macro
reads, macro writes, clock-gate enables, and registers by the unit of the
endpoint. The failing groups are given in the following table.

=====================  =========  ========  ===========  ======================================================
Group                  Negative   Worst ps  Total ps     Worst path
=====================  =========  ========  ===========  ======================================================
Macro read             771        -61.5     -10,259.9    region buffer 2 ``rdata_out[45]`` to the clock gate of
                                                         ``u_installer.g_queue[0].g_entry[11]``
Installer              49         -48.7     -1,345.7     ``queue_head[0]`` to ``candidate_key[14]``
Counters               36         -47.8     -955.7       ``u_installer.candidate_key[19]`` to ``count[370]``
Predecoder             21         -39.2     -367.9       ``fill_data[451]`` to ``l2_fill_ready``
Clock-gate enable      14         -28.7     -185.5       ``u_predecoder.g_slot[1].valid`` to the gate of
                                                         ``u_compactor.g_entry[15]``
Compactor              101        -23.1     -777.2       ``u_predecoder.g_slot[1].valid`` to
                                                         ``g_entry[0].record[36]``
Macro write            10         -22.5     -49.3        ``u_installer.queue_head[8]`` to bank 2, way 2
                                                         ``wd_in[19]``
L2 input               1          -5.6      -5.6         ``l2_req_ready`` to ``u_tracker.order_count[3]``
Tracker                1          -1.7      -1.7         ``miss_region[30]`` to ``miss_ready``
=====================  =========  ========  ===========  ======================================================

Every other group passes: the lookup's registers by +58.9 ps, the lookup
outputs by +92.5 ps, the L2 outputs by +186.8 ps, the miss input by
+188.7 ps, the lookup inputs by +329.7 ps and the control port by
+681.0 ps. Hold at FF passes in every group, worst +14.3 ps on the scan
hop from ``u_lookup.r4_target[10]`` to ``r3_target[9]``, as in release
1.4. Setup at FF and hold at SS pass.

The two paths that bound release 1.4 fall with the period. The
``l2_req_ready`` path to ``u_tracker.order_count[3]`` has +50.4 ps by the
same timer at 900 MHz (the sign-off's +48.4 ps) and ends at -5.6 ps,
because the period loses 111 ps while its budget gives back only 55 ps; a
48.6 ps hold buffer sits on it. The paths from the region buffers to the
installer's 64 queue clock gates (+49.5 ps at 900 MHz) all fail, total
-2,637.1 ps, 61 of them worst from region buffer 2 (-2,499.6 ps) and 3
from region buffer 3. The worst, -61.5 ps, has the macro's clock at
284 ps and its clock-to-output of 240 ps (with the macros' 10% derate),
then 19 cells of 547 ps, while the gate's clock arrives 155 ps before the
macro's. No stage on it exceeds 63 ps, so the path is depth, the macro's
own delay and the gate's early clock, not wire.

All but one failing macro read start at region buffer 2 or 3 (one starts
at region buffer 1, -1.6 ps), and about 745 of them end in the
installer. The register groups are carry chains behind a
high fanout (the installer's ``queue_head`` compare, the predecoder's
target adders) and logic depth across the installer and the counters.

4 Levers
========

The gap is 61.5 ps of 1,000, about 6%, spread over every unit that
handles records but not over the ports or the lookup. The levers are
chosen group by group in the following table.

=====================  ==========================================================================
Group                  Lever and reason
=====================  ==========================================================================
Macro read             Synthesis at 1,000 ps, which builds the lane logic after the buffers for
                       the shorter clock, then the flavor step on its cells. The macro's own
                       clock-to-output and the gates' early clock stay, because the macros keep
                       the 10% derate of the 900 MHz block and the tree keeps its skew bound.
Installer, predecoder  Synthesis at 1,000 ps for the carry chains and the fanout of
and compactor          ``queue_head`` and ``g_slot[*].valid``, then the flavor step
Counters               As the installer, since the path starts there
Clock-gate enable      The flavor step on the enable logic. A gate's clock pin sits above its own
                       branch of the tree, so it arrives about 155 ps before the registers'
                       clock from which the budget and the launch count, and every enable path
                       loses that. The gates keep their cell, because the step never changes a
                       clock gate and repair may not use one.
Macro write            Repair sizes the weak driver and the rebuffered fanout; the hold buffers
                       before the macro pins stay, because those pins need them at FF.
L2 input               Repair at the new budget, which can size or move the hold buffer, and the
                       flavor step
Tracker                Repair
=====================  ==========================================================================

The flavor step (``flow/vt_assign.tcl``) works on the timing of the
layout, not on a list of cells. After the clock-tree stage's repair, and
again after global routing, it finds every endpoint under a setup margin
of 30 ps, walks the worst path of each, and gives each cell on it one
faster flavor of the same footprint: an RVT cell becomes LVT first, and
only a path with no RVT cell left moves its longest LVT stages to SLVT,
until the estimated gain (16% of the stage's delay, block specification,
section 7.7) covers the path's shortfall. Registers, clock gates, clock
tree cells, macros, tie, tap, fill, decap and spare cells keep their
masters, and so do hold buffers, whose chains would add up faster flavors
on one short path. A swap is refused where the cell's hold slack at FF is
under 15 ps. The step reports every swap and the share of each flavor by cells
and by area. Synthesis and repair never pick an SLVT cell themselves.

Clock skew is not used as a lever at first. The tree keeps the settings
of release 1.4 (a 50 ps skew bound, the macros' pin latency built as
skew), so insertion delay and skew stay near release 1.4's. The tree is
built anew, and the first 1 GHz layout has 67.8 ps of skew in the clk
domain at SS against 52.4 ps in release 1.4, because the tier banks come
15 to 19 ps earlier, which leaves only about 12 ps for any later use of
skew. The RTL is not changed: the gap is small, it lies in
paths that synthesis and repair build afresh, and no group shows a path
that is one deep stage or one wire that implementation cannot shorten.
A change of the RTL would be considered only if a group still failed
after these levers, with the cycle behaviour at every port kept.

5 Flow settings of the grade
============================

The grade changes the flow of release 1.4 in the following entries of
``flow/config_1ghz.mk``. Every other setting, the floorplan, the grid,
the clock tree, the spares and decap, the repair margins and the fill,
are those of release 1.4.

==============================  ==================================================
Setting                         Change
==============================  ==================================================
Constraints                     The grade's own functional constraints, read by
                                synthesis and by every stage of the flow
Libraries                       SLVT views loaded beside LVT and RVT, with every
                                SLVT cell barred from synthesis and repair
Floorplan                       The barred cells are set before the floorplan's
                                own repair, which otherwise picks SLVT cells
Flavor step                     After the clock tree's repair and on the global
                                routes (section 4)
Fill                            SLVT fillers beside LVT and RVT ones
==============================  ==================================================

6 Hazards at the new period
===========================

The following hazards are expected at the new period, each with the
check that judges it.

- Macro paths. The macros' views are typical only, so every path into or
  out of a macro is an estimate. The macros keep the derate of the
  900 MHz block, 10% on their cell delays, which does not reach their own
  setup and hold checks. The region-buffer reads are the worst group. The
  tightest hold at a macro is on the write side, +17.5 ps at region buffer
  2's ``wdata_in[39]`` at FF on the first 1 GHz layout, which a 10% derate
  of its 50 ps hold check would take to +12.5 ps. The sign-off's slack
  check judges every macro path and marks it as an estimate.
- The divided clock at 500 MHz. ``ctl_clk`` still rises on every second
  ``clk`` edge, so a crossing between the domains has one core period,
  now 1,000 ps, and the control port's own paths have 2,000 ps with a
  900 ps budget. The crossings fall under the unit groups of the gap
  report. On the first 1 GHz layout at SS the tightest runs from
  ``u_ctl_regs.ctrl[0]`` into ``u_counters.count[127]``, +112.6 ps over 18
  stages, the other direction keeps +323.0 ps, and hold at FF keeps
  +47.0 ps and +35.6 ps.
- Hold at FF after the swaps. A faster cell can take hold through it
  under zero. The flavor step refuses swaps under 15 ps and leaves the
  hold buffers alone, the flow aims hold at 10 ps after the tree and at
  14 ps on the routed wires, and the sign-off judges hold at SS, TT and
  FF (+13.9 ps at FF on the first 1 GHz layout).
- The drop with more current. Power rises with the clock, about 11%, and
  an SLVT cell leaks about 6.3 times its LVT twin. The grid is that of
  release 1.4, whose drop was 1.16% of 2% at 98.7 mW, so about 1.3% is
  expected at the grade's power.
- Leakage. It is reported beside release 1.4's 2.917 mW at SS, and grows
  with the SLVT share, which the flavor step reports by cells and area.
- Global routing. Release 1.4 ends 296 tracks over capacity. A tighter
  clock brings more repair buffers and larger cells, so the grade is
  expected to overflow more unless the floorplan changes (section 7).

7 Routing overflow
==================

Runs g16 to g24 of release 1.4 found two causes of its overflow: the via
stacks of the core's M5 straps, which take M4 tracks in the crossbar
band's strap columns, and M6 demand over the two inner region buffers.
Thinning the stacks in the band took the overflow to 75 tracks, but the
band's lowest rows then dropped 3.10% on VDD, because their rails were fed
from straps up to 21.6 um apart (run g21). The grade's third attempt
therefore makes two changes, each switched on by the grade's
configuration alone so that the 900 MHz layout stays that of release 1.4:

1. The stacks are thinned only where the band's rails are fed another
   way, and the drop of every candidate is judged by the sign-off's drop
   check before it is taken.
2. The wires that cross the inner region buffers get another path, within
   the outline, pins and pin order of release 1.4.

Each change is judged at global routing, by the overflow of each layer
and the congestion map, and taken to detailed routing only with setup
within reach. The run record gives the figures of each attempt.

8 Build and sign-off
====================

``make signoff`` builds the 900 MHz block, the 1 GHz grade and release
1.2 (the start of the block's frozen abstract) side by side, runs the own
checks of each grade on its routed layout and views, and the whole
sign-off of ``signoff/menkib_rpf.toml`` and of
``signoff/menkib_rpf_1ghz.toml``, one after the other, ending with one
verdict line. The grade's configuration keeps the chip's abstract of
release 1.4 (``[frozen]`` with pins, pin order and outline, against the
routed 900 MHz layout built beside it). Releases 1.0 to 1.3.1 and the
metal-only attempt are built and judged by ``make signoff-releases``.
