.. ===========================================================================
.. s14_release.rst : release 1.2 sign-off from a clean clone
.. ===========================================================================

==========================
Run s14: release 1.2, PASS
==========================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
``e265bd3``, beside the locked limits. It synthesized the release 1.1 RTL,
laid it out with the spare clusters and decap (run f10), made the GDS and
the views, rebuilt release 1.0 from commit ``730483b`` and checked it
against the checksums of run s7, ran the own checks, and then the whole
sign-off, which wrote its figures to ``runs/signoff.csv``. The layout
equals that of the working tree byte for byte (DEF checksum
``d6b901d6``). The make took 31 minutes on 15 cores, 14 of them in the
sign-off run, which ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check, against the release 1.0 layout with ``keep`` of pins, pin
order and outline, passed::

   PASS  frozen       3 of 3 items passed, 203 s
   cells_added=10178 cells_removed=6675 cells_resized=29762 cells_moved=48210 nets_rerouted=63605

The counts show a new layout under the same abstract, as intended. The make
target ended with ``make signoff: failed: level-above``, the one own check
that failed, which stands in ``signoff/pending``.

Run s16 repeated ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit ``34bea6d`` in 29 minutes, with the same verdict, the same
own-check failure and every recorded figure equal, and run s17 passed the
release bars on its build (30 checks, record included). A comment changed
in the decap script between the two commits, which reran the routing stage
and gave a DEF of another checksum (``99dca53f``) whose recorded figures
equal those of s14.

1 Own checks
============

The following lines are from the log of ``make signoff``.

::

   PASS  starting_utilization           52.0 %  52 % from 6371.0 um2 synthesized, 48 to 56
   PASS  utilization                  54.6 %  52 % at the floorplan, 48 to 56
   PASS  spares                         2548  215.8 um2
   PASS  decap                         19486  3843.1 um2
   PASS  with_spares                  59.2 %  cells, taps, macros and spare cells
   PASS  with_decap                   70.0 %  and decap
   PASS  core_flops       latency_max        318.9 ps  at most 350 ps
   PASS  control_flops    latency_max        290.1 ps  at most 420 ps
   PASS  clk_domain       skew                58.9 ps  at most 80 ps
   PASS  ctl_clk_domain   skew                 4.0 ps  at most 80 ps
   clock_report: 0 failed
   PASS  hold_share                   7.70 %  under 10 % of standard-cell area
   PASS  slvt_share                   0.00 %  at most 35 % of standard cells
   reset_xcheck: 0 failed
   scan shift: 16 passed, 0 failed
   FAIL  slow  miss      hold_in         44.2     0.0      52.7  +8.5 ps
   level_above: 1 failed

The level-above comparison reads the SS hold into the ``miss_*`` inputs
8.5 ps higher through the Liberty view than in flat timing, against an
allowance of 7.0 ps. The worst flat path runs from ``miss_pc[12]`` through
a hold buffer into ``u_tracker.miss_region[4]``, whose clock passes the
tracker's miss clock gate. Measured from the block's clock edge, the flat
path's reference comes 28.0 ps later and its capture 32.7 ps later than
in the views, because the flat constraints drive ``clk`` through a cell
and the views do not, which gives the views 4.7 ps. The port reaches its
pin 3.4 ps later through the model's lumped pin capacitance than through
the routed net. These are the two effects that the allowance counts at 4
and 3 ps. Every other figure agrees within 5.1 ps at SS and 2.1 ps at
FF. The clock report is in ``runs/s14_clock_report.txt``.

2 Timing
========

The worst slack of each mode and corner is given in the following table,
beside releases 1.1 (run s12) and 1.0 (run s7). Total negative slack is 0
everywhere.

===========  ==============  ==================  ==================  ==================
Mode         Check           Release 1.0         Release 1.1         Release 1.2
===========  ==============  ==================  ==================  ==================
func         setup SS        +37.8 ps            +26.4 ps            +46.3 ps
func         setup TT        +185.3 ps           +175.2 ps           +206.8 ps
func         setup FF        +266.3 ps           +256.2 ps           +283.7 ps
func         hold SS         +35.5 ps            +35.5 ps            +34.9 ps
func         hold TT         +22.3 ps            +22.3 ps            +23.5 ps
func         hold FF         +12.4 ps            +12.4 ps            +14.6 ps
shift        setup SS        +4,815 ps           +4,815 ps           +4,769 ps
shift        setup TT        +4,866 ps           +4,866 ps           +4,839 ps
shift        setup FF        +4,887 ps           +4,887 ps           +4,879 ps
shift        hold            as func             as func             as func
===========  ==============  ==================  ==================  ==================

The worst functional setup path runs from ``u_installer.queue_head[12]``
to ``u_installer.candidate_key[70]``, the hold path from
``u_predecoder.fill_data[485]`` to the scan input of ``fill_data[484]``,
and the worst shift setup path from ``u_tracker.miss_region[32]`` to
``scan_lockup_2``.

3 Other figures
===============

The figures of the run are given in the following table beside release
1.1.

=================================  ===================  ===================
Figure                             Release 1.1 (s12)    Release 1.2 (s14)
=================================  ===================  ===================
Placed cells                       55,499               58,436
Standard-cell area                 8,622 um2            8,797 um2
Spare and tie cells                --                   2,548, 215.8 um2
Decap cells                        none                 19,486, 3,843 um2
Hold buffers, share of area        7.51%                7.70%
Power at the workload              98.8 mW              98.6 mW
Macro power                        86.8 mW              86.7 mW
Static drop, worst rail            1.22%                1.22% (7.7 mV)
Port-register skew                 13.7 ps              15.2 ps
Mutants, all and control           100% and 100%        100% and 100%
Lines and branches covered         99.6% and 99.5%      99.6% and 99.5%
=================================  ===================  ===================

The bench, gate-level runs of all nine tests on both netlists (spare and
tie cells in the routed one), equivalence with the synthesized netlist,
the rtl check, LVS, routing and DRC (80 of 400 windows) passed. The decap
has no Liberty model, so the power does not count its leakage.

4 Stage times
=============

The flow's stages took the wall times of the following table in this run,
on eight threads, as the flow's own log gives them.

===================================================  ==========
Stage                                                Time
===================================================  ==========
Floorplan, macros, taps, grid                        3 s
Global placement with scan stitching and spares      8 s
Repair before detailed placement                     8 s
Detailed placement                                   3 s
Clock tree and its repair                            17 s
Global route and its repair                          14 s
Decap, detailed route and routed repair              20 s
Fill                                                 1 s
Final report                                         5 s
===================================================  ==========

Synthesis took about 10 s. The whole make took 31 minutes, of which the
sign-off run took 14 and the views, the release 1.0 rebuild, the own
checks and the level-above timing most of the rest.
