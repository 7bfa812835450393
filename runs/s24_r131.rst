.. ===========================================================================
.. s24_r131.rst : make signoff of release 1.3.1 from a clean clone
.. ===========================================================================

==================================================================
Run s24: the block and release 1.3.1 pass, one metal-only row open
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``2d095cf`` beside the locked limits, with ``build/`` a link to an empty
cache folder, in 106 minutes on 15 cores. It rebuilt the block from the
tree, release 1.0 from its commit, the metal-only attempt, the all-layer
ECO of release 1.3, whose routed files matched the checksums of run s22
(``make r131-start``), and the flavor swaps of release 1.3.1, and ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 6 passed; not run: gatesim, ...
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 6 passed; not run: lock, design, ...
   SIGNOFF PASS menkib_rpf_eco_all: 30 passed; not applicable: antenna, rebuilt, levels, record
   make signoff: OPEN, pending: eco13_return_off_setup_slow

1 Release 1.3.1
===============

The swap stage repeated run e5 exactly (108 swaps, flow slack +41.2 ps),
and the routed DEF of release 1.3.1 equals the one that the working tree
built, byte for byte (checksum ``4748b5eb``). The masters-only check
passed with 107 masters swapped and no other difference. Every check of
``signoff/menkib_rpf_eco_all.toml`` passed, among them::

   PASS  slack        36 of 36 items passed, 216 s
   PASS  frozen       5 of 5 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  gatesim      20 of 20 items passed, 512 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       12 of 12 items passed, 237 s

The worst setup at SS is +47.9 ps and the worst hold at FF +14.6 ps,
power 98.68 mW. The frozen check counted 189 cells added, none moved or
removed, 99 resized (the flavor swaps of start cells) and 460 nets
rerouted, against the goals of 220, 0, 0, 120 and 500. The gate-level
check ran all ten runs of the release 1.3 bench, the new ``COUNT_EN`` 0
case included, on the synthesized and the routed netlist. The faults
check caught the bit-31 fault of ``REC_OFF``'s increment through the
counter proof.

The own checks of ``make signoff`` all passed on release 1.3.1, as the
following table gives.

=========================  ==============================================
Check                      Result
=========================  ==============================================
Utilization                54.6% at the floorplan, 58.7% routed
Clock report               core flops 281.9 to 319.1 ps, control flops
                           286.3 to 290.4 ps, skew 59.0 and 4.1 ps
Hold buffers               7.68% of standard-cell area
SLVT share                 0.15% of standard cells
Four-state reset           no control output unknown
Scan shift                 16 of 16 chains, 256 bits each, no error
Level above                48 of 48 figures, equal to release 1.3's
Counter proof              both tasks proved by k-induction (1 s, 7 s)
=========================  ==============================================

2 Block and metal-only attempt
==============================

The block gave the figures of run s22 (setup +46.3 ps at SS, hold +14.6 ps
at FF, power 98.63 mW), and its own checks passed. The metal-only
attempt's checks passed but for its own slack check, which failed as its
row in ``signoff/pending`` gives.

3 Not checked
=============

The record check only wrote the figures here, and they are committed in
``runs/signoff.csv``. ``signoff run --release`` on this build was run
s25, whose verdict was lost with the machine (``s26_r131.rst``).
