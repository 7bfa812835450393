.. ===========================================================================
.. s30_s31_release_1_4.rst : release 1.4 sign-off
.. ===========================================================================

=========================================
Runs s30 and s31: release 1.4 sign-off
=========================================

1 Run s30
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``9da201b`` (build inputs of the layout: ``ec28d03``), with ``build/`` an
empty folder of the clone, at the flow's fixed 8 threads, on 15 cores.
The three builds (block, release 1.0, releases 1.2 to 1.3.1) ran side by
side and were done after 50 minutes. The whole run took 3 h 56 min of
wall time (23:56 to 03:52), against the about three hours that the
release asks for: the block's sign-off took 44 minutes, the metal-only
attempt's build and checks about 80, and release 1.3.1's sign-off about
50, one after the other. The clone lay where no locked limits sat beside
it, so the block's lock check found no locked limits and was not
applicable, and the locked limits were put beside the clone before the release 1.3.1
run, whose lock check compared them (below), and before run s31. The run
ended::

   SIGNOFF PASS menkib_rpf: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 5 passed; not applicable: lock; not run: gatesim, ...
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 6 passed; not run: lock, design, ...
   SIGNOFF PASS menkib_rpf_eco_all: 30 passed; not applicable: antenna, rebuilt, levels, record
   make signoff: OPEN, pending: eco13_return_off_setup_slow

The block, the release 1.4 layout of run g15, rebuilt from the tree, gave
the figures of run s28 to the last digit: setup at SS +48.382 ps, hold at
FF +14.304 ps, wire 690,960 um, drop 1.163%, total power 98.744 mW,
leakage 2.917 mW, 44,300 timed endpoints. The record check wrote the
block's 24 figures to ``runs/signoff.csv`` instead of comparing them, as
``--record`` does, and the file is committed with them. The own checks of
the block passed, as in run s28: utilization (52.0% at the start, 58.9%
routed), clock insertion and skew at SS and FF, hold buffers, SLVT share,
four-state reset, scan shift through 16 chains (639 or 638 flops each,
256 bits checked, no error), the level-above table and the tree check
(23 files).

Release 1.3.1, rebuilt by the files of ``a496761`` and judged by
``signoff/menkib_rpf_eco_all.toml`` with the tree's design and synthesis,
passed 30 checks with the lock compared (2 of 2 items): equivalence of
its routed netlist to the tree's RTL (6 of 6), the twelve planted faults
caught, setup at SS +47.9 ps, hold at FF +14.6 ps, drop 1.22%, power
98.68 mW, the figures of runs s26 and s29. ``make r131-checks`` passed
every own check on it, the counter proof passed on the tree, and the
metal-only attempt's RTL and edit runs passed 5 and 6 checks while its own
slack check failed as its pending row gives. The last line names that
row alone.

2 Run s31
=========

``signoff run signoff/menkib_rpf.toml --release --out
build/signoff_release`` ran on the build of run s30 in the same clone,
with the locked limits beside it and the figures that s30 recorded, and
ended::

   SIGNOFF PASS menkib_rpf: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars the lock check passed (2 of 2 items) and the
record check matched all 26 recorded figures. It took 39 minutes.
