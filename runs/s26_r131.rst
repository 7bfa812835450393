.. ===========================================================================
.. s26_r131.rst : release 1.3.1, make signoff again and signoff run --release
.. ===========================================================================

======================================================================
Runs s25 to s27: release 1.3.1 from a clean clone, and its release run
======================================================================

1 Run s25, no verdict
=====================

``signoff run signoff/menkib_rpf_eco_all.toml --release`` was started on
the build of run s24. The machine was replaced while it ran, and its log,
its report and the build of s24 were lost before its verdict was read.
Run s25 therefore gave no verdict and counts as not run.

2 Run s26
=========

``make signoff SIGNOFF_FLAGS=--record`` ran again in a clean clone of
commit ``a496761`` beside the locked limits, with ``build/`` a link to an
empty cache folder. Commit ``a496761`` differs from ``2d095cf`` (run s24)
in the verification plan alone. The run took 2 h 49 min of wall time on
15 cores, against 106 minutes for run s24 on the machine before, and
ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 6 passed; not run: gatesim, ...
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 6 passed; not run: lock, design, ...
   SIGNOFF PASS menkib_rpf_eco_all: 30 passed; not applicable: antenna, rebuilt, levels, record
   make signoff: OPEN, pending: eco13_return_off_setup_slow

The swap stage repeated runs e5 and s24: 108 swaps in six rounds (89
LVT to SLVT, 19 RVT to LVT), flow slack +41.2 ps at SS and hold +15.2 ps.
The routed DEF of release 1.3.1 has the SHA-256 prefix ``4748b5eb``, that
of run s24 and of the working tree. Among the checks of
``signoff/menkib_rpf_eco_all.toml``::

   PASS  slack        36 of 36 items passed, 430 s
   PASS  frozen       5 of 5 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 670 s
   PASS  gatesim      20 of 20 items passed, 843 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       12 of 12 items passed, 409 s

The recorded figures of release 1.3.1 equal those of run s24 line for
line (``runs/signoff.csv``: setup at SS +0.047894 ns, hold at FF
+0.01459 ns, power 98.6785 mW). The own checks (level above 0 failed,
counter proof of the counters and of the installer by k-induction in 2 s
and 12 s, scan shift, clock, hold-buffer, SLVT and utilization checks)
passed with the figures of run s24.

3 Run s27
=========

``signoff run signoff/menkib_rpf_eco_all.toml --release`` ran on the build
of run s26, in its clone, in 38 minutes, and ended::

   SIGNOFF PASS menkib_rpf_eco_all: 31 passed; not applicable: antenna, rebuilt, levels

All 31 checks passed under the release bars, among them slack (36 of
36), frozen (5 of 5), gatesim (20 of 20), goals (8 of 8), faults (12 of
12) and record (26 of 26, against the figures that run s26 recorded).
Its report gives leakage 2.865 mW, total power 98.68 mW, of which the
macros 86.72 mW, at the sign-off's power corner.

4 Not checked
=============

``.ci/run`` ran in a fresh clone of commit ``3c4f8aa``, whose build
inputs are those of ``a496761``, with an empty HOME, and passed 10 of 10
steps in 23 minutes. Nothing else was left unchecked by these runs beyond
what the sign-off's notes and the open items of the release notes,
section 7.3, give.
