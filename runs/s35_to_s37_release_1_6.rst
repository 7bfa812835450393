.. ===========================================================================
.. s35_to_s37_release_1_6.rst : release 1.6 sign-off
.. ===========================================================================

=========================================
Runs s35 to s37: release 1.6 sign-off
=========================================

1 Run s35
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``385d5bc`` under ``/var/cache``, with ``build/`` an empty folder of the
clone, at the flow's fixed 8 threads, on 15 cores, from 15:40 to 16:42
(62 min). The four builds (the block at 900 MHz, the 1 GHz grade, the
derivative and release 1.2, the start of the block's frozen abstract) ran
side by side and were done after 10 minutes; the three configurations' own checks and sign-off runs followed one after another and ended at 16:09, 16:26 and 16:43. The routed 900 MHz DEF
equals run s30's (SHA-256 prefix ``4db7272d``), the 1 GHz DEF run h3's
(``76cadf82``) and the derivative's DEF run c7's (``29485066``). The run
ended::

   SIGNOFF PASS menkib_rpf: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS menkib_rpf_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS menkib_rpf_compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   make signoff: PASS

The clone did not lie beside the locked limits, so the lock check of each
run had nothing to compare ("there is no ../shared/lock") and counted as
not applicable. The run does not stand for the release and was repeated
beside the lock as run s36. Its figures are those that section 2 gives,
since the layouts are the same.

2 Run s36
=========

``make signoff SIGNOFF_FLAGS=--record`` ran again in a clean clone of
``385d5bc`` at ``/work/rel16``, beside the locked limits, with ``build/``
a link to an empty cache folder, at 8 threads on 15 cores, from 17:36 to
18:51 (75 min). The builds were done after 11 minutes, and the block's,
the grade's and the derivative's sign-off runs ended at 18:11, 18:32 and
18:51. The three routed DEFs equal those of run s35 (``4db7272d``,
``76cadf82``, ``29485066``). The run ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS menkib_rpf_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS menkib_rpf_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: PASS

Each lock check passed (3 of 3 items). The record check of each run wrote
its figures to ``runs/signoff.csv`` in place of comparing them, as
``--record`` does; the rows of the block and the grade are unchanged, and
the derivative's 24 rows are new and committed. The derivative's figures
equal run s35's. Every own check passed on all three layouts: utilization
at the window of each configuration, clock insertion and skew, hold
buffers, SLVT share, four-state reset, the bump file, scan shift through
16 chains, the level-above table of each configuration, the tree check
(23 files) and the counter proof.

The derivative's checks, as the run printed them::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  frozen       1 of 1 items passed      (pin_order: 0 changes)
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed      (69 of 345 windows)
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        3 of 3 items passed

The derivative's figures from the sign-off are given in the following
table beside release 1.4's (run s30, which s36 rebuilt to the same DEF).

==============================  ==================  ==================
Figure                          Release 1.4         Derivative, 1.6
==============================  ==================  ==================
Die, core                       244.512 x 152.82,   227.664 x 142.29,
                                240.192 x 148.5 um  223.344 x 137.97 um
Die area                        37,366.3 um2        32,394.3 um2
Setup, func, SS / TT / FF       +48.4 / +205.6 /    +36.5 / +217.5 /
                                +288.6 ps           +288.1 ps
Hold, func, SS / TT / FF        +32.6 / +24.0 /     +35.6 / +23.3 /
                                +14.3 ps            +14.8 ps
Setup, shift, SS / TT / FF      +4,787 / +4,845 /   +4,826 / +4,869 /
                                +4,876 ps           +4,890 ps
Hold, shift, SS / TT / FF       as func             as func
Total power                     98.74 mW            99.35 mW
Leakage                         2.917 mW            2.947 mW
Macro power                     86.77 mW            86.90 mW
Drop, VSS / VDD                 1.16% (7.3 mV)      1.57% (9.89 mV) /
                                worst               1.21% (7.6 mV)
Cell area                       8,921.7 um2         9,160.4 um2
Placed cells                    --                  62,745
Wire length                     690,960 um          732,570 um
Synthesized cells               39,421              39,421
==============================  ==================  ==================

The derivative's worst setup path at SS runs from
``g_region_buffer[0].u_buffer.u_macro/rdata_out[43]`` into
``u_installer.g_queue[0].g_entry[8].u_gate.u_cell/ENA`` (+36.5 ps); at TT
and FF the worst is ``l2_req_ready`` into ``u_counters.count[144]``. The
worst hold at FF runs from ``u_tracker.g_slot_region[7].region[2]`` into
the scan input of ``region[6]`` (+14.8 ps), and the worst output hold is
``scan_out[14]`` (+54.0 ps). The worst drop on VSS lies at region buffer
2 (39.06, 27.94 um) and on VDD at region buffer 3.

The own checks of the derivative gave a starting utilization of 60.1%
(window 56 to 64%), 68.9% routed (69.7% with the spare cells, 84.5% with
decap), insertion delays of 288.8 to 339.0 ps to the core flops, 301.7 to
307.2 ps to the control flops, 291.1 to 302.7 ps to the region buffers
and 292.7 to 306.2 ps to the banks, skew of 50.2 ps in the clk domain and
5.5 ps in the ctl_clk domain, hold buffers at 8.85% of cell area (11,054
cells), no SLVT cell (33.3% LVT, 66.7% RVT), scan shift through 16 chains
with no error, and the level-above table at the block's budgets passing
all 48 figures (worst +91.9 ps of setup at the L2 inputs at SS, +16.2 ps
of hold at the control inputs at FF, views at most 0.9 ps above flat
timing). The derivative's clock report is kept beside this record, at SS
from the own check on the routed layout (``s36_clock_report_compact.txt``)
and at FF from the views (``s36_clock_report_compact_fast.txt``).

The floorplan and scan target check is not a step of ``make signoff``.
``make GRADE=compact check-targets`` on the placement of run s36's build
passed all 17 items: 65.9% placed utilization (56 to 72%), a die ratio of
1.600, 20 macros placed on grid with keep-outs of at least 0.56 um, pins
north 154, south 568 and west 141 at M7 or below, 10,214 scan flops on 16
chains of 638 to 639 with no end off the core clock and a lockup latch at
every entry into ctl_clk, and 108 spare flops off the chains.

3 Run s37
=========

``signoff run signoff/menkib_rpf_compact.toml --release --out
build/signoff_release`` ran on the build of run s36 in the same clone,
with the locked limits beside it and the figures that s36 recorded, from
19:00 to 19:15, and ended::

   SIGNOFF PASS menkib_rpf_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars the lock check passed (3 of 3 items) and the
record check matched all 26 recorded figures.

4 CI
====

``.ci/run`` ran with an empty HOME in a clean clone of ``01ee422`` (the
records of runs s35 to s37) on a quiet machine, from 19:23, and passed 19
of 19 steps in 353 s, packages included: the rtl lane (lock, design,
bench, coverage and mutants in 306 s, the 20 seeds, the tree check, the
counter proof, the verdict's self test), the block's, the 1 GHz grade's
and the derivative's flows through placement with their early sign-off
and target checks side by side. The clone lay away from the locked
limits, so its lock checks compared nothing; runs s36 and s37 compared
them.

5 Unchecked
===========

None of the runs judged releases 1.0 to 1.3.1 or the metal-only attempt,
which ``make signoff-releases`` builds and judges; they were last judged
in run s30. Global routing of the derivative ends 285 tracks over
capacity, which no sign-off check judges
(``c1_to_c7_compact_floorplan.rst``). The DRC deck judges 69 of the
derivative's 345 windows. The power and drop of the macros rest on their
Liberty views and the configuration's macro power, as for the block.
