.. ===========================================================================
.. s7_release.rst : release 1.0 sign-off from a clean clone
.. ===========================================================================

==============================
Run s7: release 1.0, PASS
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
``e088aa8``, placed beside the locked limits so that the lock check compared
them. It rebuilt the block from RTL to GDS and its views, ran the own
checks on the routed layout and the views, and then the whole sign-off,
which wrote its figures to ``runs/signoff.csv``. The whole make took
29 minutes on 15 cores. It ended::

   SIGNOFF PASS menkib_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it, s6, made the same way from commit ``e2ff16e``, gave
SIGNOFF PASS with the same figures. Commit ``e088aa8`` changed only the views
and the own checks after it.

1 Own checks
============

Every own check of ``make signoff`` passed. The following lines are from
its log.

::

   PASS  starting_utilization           52.0 %  52 % from 6378.1 um2 synthesized, 48 to 56
   PASS  utilization                  54.6 %  52 % at the floorplan, 48 to 56
   PASS  core_flops       latency_max        326.5 ps  at most 350 ps
   PASS  control_flops    latency_max        298.7 ps  at most 420 ps
   PASS  bank2            latency_max        287.4 ps  at most 350 ps
   PASS  clk_domain       skew                66.2 ps  at most 80 ps
   PASS  ctl_clk_domain   skew                 3.6 ps  at most 80 ps
   clock_report: 0 failed
   PASS  hold_share                   7.56 %  under 10 % of standard-cell area
   PASS  slvt_share                   0.00 %  at most 35 % of standard cells
   reset_xcheck: 0 failed
   scan shift: 16 passed, 0 failed
   level_above: 0 failed

2 Timing
========

The worst slack of each mode and corner is given in the following table,
as the sign-off command's slack check reported it (5% OCV, 10% on the
macros, the sign-off's parasitics). Total negative slack is 0 everywhere.

===========  ============  ============  ============  ============
Mode         Setup, SS     Setup, TT     Setup, FF     Hold, FF
===========  ============  ============  ============  ============
func         +37.8 ps      +185.3 ps     +266.3 ps     +12.4 ps
shift        +4,815 ps     +4,866 ps     +4,887 ps     +12.4 ps
===========  ============  ============  ============  ============

Hold at SS is +35.5 ps and at TT +22.3 ps in both modes.

2.1 Worst setup path, func, SS
------------------------------

The path runs from the L2 request-ready input into the tracker's order
count. The input budget of 555 ps counts from the reference register's
clock arrival, and the path crosses the adder of the count::

   Startpoint: l2_req_ready (input port clocked by clk)
   Endpoint: u_tracker.order_count[3]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   ...
                       0.0317    0.0030    0.3023 ^ u_installer.g_queue[0].g_entry[8].stored[28]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.5550    0.8573 v input external delay
        1    6.6752    0.0258    0.0125    0.8698 v l2_req_ready (in)
        1    0.6240    0.0218    0.0581    0.9279 v hold18403/Y (HB2xp67_ASAP7_75t_R)
        3    4.8697    0.0208    0.0306    0.9585 v input957/Y (BUFx3_ASAP7_75t_L)
        4    6.4968    0.0317    0.0209    0.9794 ^ rebuffer1185/Y (INVx3_ASAP7_75t_L)
        6    6.1533    0.0470    0.0582    1.0377 ^ u_tracker._1483_/Y (AO221x2_ASAP7_75t_L)
        1    1.5279    0.0545    0.0421    1.0797 v u_tracker._1500_/CON (FAx1_ASAP7_75t_R)
        1    1.4817    0.0710    0.0442    1.1239 ^ u_tracker._1501_/CON (FAx1_ASAP7_75t_L)
        1    0.9243    0.0475    0.0441    1.1680 v u_tracker._1502_/CON (FAx1_ASAP7_75t_R)
        1    0.5009    0.0143    0.0593    1.2273 ^ u_tracker._1504_/Y (XOR2x2_ASAP7_75t_R)
        1    0.5450    0.0146    0.0288    1.2561 ^ u_tracker._2539_/Y (AND2x2_ASAP7_75t_R)
                       0.0146    0.0000    1.2561 ^ u_tracker.order_count[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                           1.2561   data arrival time
                       0.0143    0.0003    1.3652 ^ u_tracker.order_count[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0350    1.3302   clock uncertainty
                                 0.0000    1.3302   clock reconvergence pessimism
                                -0.0363    1.2939   library setup time
                                           0.0378   slack (MET)

2.2 Worst hold path, func and shift, FF
---------------------------------------

The path joins two neighbours of a scan chain in the predecoder's fill
register, from a scan flop's inverted output straight into the next one's
scan input. It is the worst hold path of both modes::

   Startpoint: u_predecoder.fill_data[452]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_predecoder.fill_data[449]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   ...
                       0.0201    0.0023    0.1573 ^ u_predecoder.fill_data[452]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.0855    0.0131    0.0297    0.1870 v u_predecoder.fill_data[452]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0131    0.0001    0.1871 v u_predecoder.fill_data[449]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1871   data arrival time
                       0.0237    0.0030    0.1828 ^ u_predecoder.fill_data[449]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1908   clock uncertainty
                                -0.0247    0.1661   clock reconvergence pessimism
                                 0.0085    0.1746   library hold time
                                           0.0124   slack (MET)

2.3 Worst setup path, shift, SS
-------------------------------

The path ends on a scan lockup latch, which is checked at the falling edge
of the 10,000 ps shift clock::

   Startpoint: u_tracker.miss_ready$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_lockup_4 (negative level-sensitive latch clocked by clk)
   Path Group: clk
   ...
                       0.0201    0.0008    0.3065 ^ u_tracker.miss_ready$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
        2    7.6521    0.0774    0.1290    0.4355 v u_tracker.miss_ready$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
                       0.0777    0.0029    0.4385 v scan_lockup_4/D (DLLx1_ASAP7_75t_R)
                                           0.4385   data arrival time
                       0.0162    0.0017    5.2604 v scan_lockup_4/CLK (DLLx1_ASAP7_75t_R)
                                -0.0350    5.2254   clock uncertainty
                                 0.0281    5.2534   clock reconvergence pessimism
                                           4.8150   slack (MET)

3 Against the README
====================

The following table gives the figures of the run against those that the
README gave before it, from run s3. The clock figures moved by up to 3 ps
because the own clock check now reads the sign-off's parasitics in place
of the layout tool's, and the starting utilization is now given where the
block specification defines it, beside the figure with the scan flops.

===============================  ==================  ==================
Figure                           README (s3)         Run s7
===============================  ==================  ==================
Setup slack, func, SS            +37.8 ps            +37.8 ps
Hold slack, func, FF             +12.4 ps            +12.4 ps
Setup slack, shift, SS           +4,815 ps           +4,815 ps
Insertion delay, core flops      285 to 326 ps       286 to 327 ps
Insertion delay, SRAM clocks     259 to 284 ps       260 to 287 ps
Insertion delay, control flops   293 to 297 ps       295 to 299 ps
Skew, clk and ctl_clk domains    66.8 and 3.8 ps     66.2 and 3.6 ps
Port-register skew               13.7 ps             13.7 ps
Hold buffers                     7.56%               7.56%
SLVT share                       0%                  0%
Starting utilization             54.6% (scan in)     52.0%, and 54.6%
                                                     with scan
Static drop, worst rail          1.22% (7.7 mV)      1.22% (7.7 mV)
Power and macro power            98.8 and 86.8 mW    98.8 and 86.8 mW
Mutants, all and control         100% and 100%       100% and 100%
Lines and branches covered       99.6% and 99.5%     99.6% and 99.5%
Synthesized and routed cells     39,345 and 54,933   39,345 and 54,933
Die area                         37,366 um2          37,366 um2
===============================  ==================  ==================

4 Release bars
==============

The whole sign-off was then run again on the build of s7 with the release
bars (``signoff run signoff/menkib_rpf.toml --release``, run s8), under
which an open item fails. It took 18 minutes and ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with ``runs/signoff.csv`` and found
all 26 within their bounds.

5 Not checked
=============

The run's notes say what it left out or estimated. Paths through the
macros, power and drop rest on typical-only views and are estimates. The
DRC deck ran on 80 of the die's 400 windows, and markers in the rules that
stock blocks break too were not judged. LVS traced metal and vias to the
cells' pins with the macros as black boxes, and extracted no device. The
rtl check rests one compare point (``u_lookup.r3_multi``) on random
cycles. Equivalence and the rtl check compare functional mode only, and
the scan shift simulation covers the chains.
