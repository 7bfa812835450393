.. ===========================================================================
.. s12_release.rst : release 1.1 sign-off from a clean clone
.. ===========================================================================

==========================
Run s12: release 1.1, PASS
==========================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
``33ce500``, placed beside the locked limits so that the lock check compared
them. It rebuilt release 1.0 from commit ``730483b`` out of the history,
checked it against the checksums of run s7, applied the counter-clear ECO
(run e1), made the GDS and the views, ran the own checks on the ECO layout
and the views, and then the whole sign-off, which wrote its figures to
``runs/signoff.csv``. The whole make took 24 minutes on 15 cores, 13 of them
in the sign-off run. It ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check is now judged, against the release 1.0 start, and passed::

   PASS  frozen       5 of 5 items passed, 178 s
   cells_added=566 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1100

Run s10 had passed in the same way on the ECO without the buffers on the
decode's register outputs (548 cells), whose AXI outputs read 54 ps of
clock to output more than release 1.0 at the level above. Its figures
differ from these by under 1 ps but for that. The run after this one, s13,
passed the release bars on the same build.

1 Own checks
============

Every own check of ``make signoff`` passed. The following lines are from
its log.

::

   PASS  starting_utilization           52.0 %  52 % from 6378.1 um2 synthesized, 48 to 56
   PASS  utilization                  54.6 %  52 % at the floorplan, 48 to 56
   PASS  core_flops       latency_max        326.5 ps  at most 350 ps
   PASS  control_flops    latency_max        298.6 ps  at most 420 ps
   PASS  bank2            latency_max        287.4 ps  at most 350 ps
   PASS  clk_domain       skew                66.2 ps  at most 80 ps
   PASS  ctl_clk_domain   skew                 3.7 ps  at most 80 ps
   clock_report: 0 failed
   PASS  hold_share                   7.51 %  under 10 % of standard-cell area
   PASS  slvt_share                   0.00 %  at most 35 % of standard cells
   reset_xcheck: 0 failed
   scan shift: 16 passed, 0 failed
   level_above: 0 failed

The utilization figures are those of the release 1.0 floorplan and
synthesis, which the ECO keeps. The clock report is in
``runs/s12_clock_report.txt``, and differs from that of run s7 by 0.1 ps at
the control flops only.

2 Timing
========

The worst slack of each mode and corner is given in the following table,
as the sign-off command's slack check reported it (5% OCV, 10% on the
macros, the sign-off's parasitics). Total negative slack is 0 everywhere.

===========  ============  ============  ============  ============
Mode         Setup, SS     Setup, TT     Setup, FF     Hold, FF
===========  ============  ============  ============  ============
func         +26.4 ps      +175.2 ps     +256.2 ps     +12.4 ps
shift        +4,815 ps     +4,866 ps     +4,887 ps     +12.4 ps
===========  ============  ============  ============  ============

Hold at SS is +35.5 ps and at TT +22.3 ps in both modes. The worst
functional setup path runs from ``l2_req_ready`` into the ``REQUESTS``
counter through its ECO gate, which takes 21.3 ps of it::

   Startpoint: l2_req_ready (input port clocked by clk)
   Endpoint: u_counters.count[134]$_SDFFE_PP0P_
   ...
        1    0.5148    0.0127    0.0215    1.2486 ^ u_counters._2238_/Y (AND2x2_ASAP7_75t_L)
        1    0.6110    0.0126    0.0213    1.2700 ^ eco_clr_gate_134/Y (AND2x2_ASAP7_75t_L)
                       0.0126    0.0000    1.2700 ^ u_counters.count[134]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
   ...
                                          0.0264   slack (MET)

The worst hold path is that of release 1.0, from
``u_predecoder.fill_data[452]`` to the scan input of ``fill_data[449]``.

3 Other figures
===============

The bench, coverage (99.6% of lines, 99.5% of branches), mutants (30 of 30
and 20 of 20), gate-level runs of all nine tests on both netlists,
equivalence with the resynthesized 1.1 RTL and the rtl check against the
1.1 RTL passed. The die is unchanged at 37,366 um2, the routed design holds
55,499 cells of 8,622 um2, the power is 98.8 mW (86.8 mW in the macros) and
the static drop 1.22% on VSS.
