.. ===========================================================================
.. s20_eco13.rst : block and release 1.3 ECO from a clean clone
.. ===========================================================================

======================================================
Run s20: block PASS, release 1.3 ECO open on its setup
======================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
``8cf7383``, placed beside the locked limits, on a machine with an empty
build cache folder. It took 57 minutes on 15 cores, 28 of them for the
block and 29 for the release 1.3 ECO, and ended::

   make signoff: failed: eco13

The failure is the own slack check of the ECO's edit, which stands in
``signoff/pending`` (row ``eco13_return_off_setup_slow``). Everything
else passed.

1 Block
=======

The layout rebuilt to the routed DEF of release 1.2 (checksum
``99dca53f``, that of runs s16 and s18), with the LEF equal to the byte,
and release 1.0 was rebuilt from its commit and matched the checksums of
run s7. The own checks printed, among others::

   PASS  starting_utilization           52.0 %  52 % from 6371.0 um2 synthesized, 48 to 56
   PASS  with_spares                  59.2 %  cells, taps, macros and spare cells
   PASS  with_decap                   70.0 %  and decap
   PASS  clk_domain       skew                58.9 ps  at most 80 ps
   PASS  hold_share                   7.70 %  under 10 % of standard-cell area
   PASS  slvt_share                   0.00 %  at most 35 % of standard cells
   reset_xcheck: 0 failed
   scan shift: 16 passed, 0 failed
   level_above: 0 failed

and the sign-off::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` equal to the committed file, so
every recorded figure is that of runs s16 and s18: func setup SS +46.3
ps, TT +206.8, FF +283.7; hold SS +34.9, TT +23.5, FF +14.6; shift setup
SS +4,769 ps; power 98.6 mW; drop 1.22%; 58,436 cells.

2 Release 1.3 ECO
=================

The patched tree was built, synthesized (39,783 cells) and judged by the
sign-off's checks of the RTL and bench, with the ECO configuration::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        13 of 13 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 274 s
   PASS  faults       5 of 5 items passed, 256 s

The five faults are the four of the new logic and the first fill after a
core reset raised one cycle early (verification plan, section 9.3). The
netlist patch was proved against the synthesized patched RTL (12,224
endpoints, 393,216 vectors, none differing; the unpatched netlist
differed at 5,371), the scan shift simulation of the patched netlist
passed all 16 chains with chain 4 at 639 flip-flops, and the four-state
reset check passed on the patched RTL. The edit stage joined the 46 spares
on the routed database (DEF checksum ``c48acbe0``) and printed::

   worst slack max -581.5
   worst slack min 12.3

The sign-off then judged the edit stage's DEF::

   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  frozen       4 of 4 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  gatesim      20 of 20 items passed, 356 s
   PASS  rtl          7 of 7 items passed, 805 s

with ``base_layers``, pins, pin order and outline unchanged, and
cells_added=0, cells_removed=0, cells_resized=0, cells_moved=0,
nets_rerouted=82. The gate-level check ran the ten runs of the patched
bench on the synthesized patched netlist and on the edited netlist, each
from three random starts and from all ones. The own slack check ended
the run::

   FAIL  eco_setup        -581.5 ps  at least 0, global routes
   PASS  eco_hold           12.3 ps  at least 0, global routes
   eco_slack: 1 failed

A later run of the frozen and goals checks alone on the same edit DEF, in
the working tree's build, judged the five goals of the ECO configuration
met (0 cells added, removed, moved or resized, 82 nets rerouted against at
most 256). The three goals of the lock (fill rate, macro power and die
area) need the figures of a routed ECO layout, which does not exist, and
were not judged for the ECO.

``signoff run signoff/menkib_rpf.toml --release`` on the block's build of
this run (run s21) passed the release bars, the record check included::

   SIGNOFF PASS menkib_rpf: 30 passed; not applicable: antenna, rebuilt, levels, faults

After run s21, the DRC check ran six times more on the same build, each
with another draw of 80 of the die's 400 windows (``signoff run
signoff/menkib_rpf.toml --only drc --seed N``, N from 2 to 7). Every draw
passed with no violation, the unjudged markers of the rules that stock
blocks break numbering 74,061 to 78,330 a draw. The draws are independent
and overlap, and the windows that they cover together were not counted.

3 Not run
=========

No detailed route of the ECO was started, so its timing, DRC, LVS,
antennas, power and drop, its views and the level-above comparison on
release 1.3 views were not run. ``make eco13-picture`` drew the used
spares from this run's edit DEF (``doc/images/menkib_rpf_eco13_spares.png``).
