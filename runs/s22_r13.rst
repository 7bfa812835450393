.. ===========================================================================
.. s22_r13.rst : make signoff of release 1.3 from a clean clone
.. ===========================================================================

==============================================================
Run s22: release 1.2.1 passes, release 1.3 open on two rows
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``3c9b24a`` beside the locked limits, with ``build/`` a link to an empty
cache folder, in 100 minutes on 15 cores. It rebuilt the block from the
tree (routed DEF ``99dca53f``, the checksums of runs s18 and s20, which
``make r13-start`` now checks), release 1.0 from its commit, the
metal-only attempt and the all-layer ECO of release 1.3 with its views,
and ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 6 passed; not run: gatesim, ...
   SIGNOFF PARTIAL menkib_rpf_eco (not signed off): 6 passed; not run: lock, design, ...
   SIGNOFF OPEN menkib_rpf_eco_all (not signed off): 28 passed; open: slack, faults; not applicable: antenna, rebuilt, levels, record
   make signoff: OPEN, pending: eco13_return_off_setup_slow, r13

The last line named the release 1.3 run by its step, not its rows. The
verdict now names the rows of a run that ends OPEN (commit ``07256c8``),
and given the steps of this run it reads::

   make signoff: OPEN, pending: eco13_return_off_setup_slow, menkib_rpf_eco_all:slack:setup/func/SS, menkib_rpf_eco_all:faults:r13_increment_top_bit

1 Block
=======

Every own check passed on the release 1.2 layout, and the sign-off gave
the figures of run s18 to the last digit, so ``runs/signoff.csv`` kept its
block rows.

2 Metal-only attempt
====================

The RTL and bench checks of the patched copy (lock, design, bench,
coverage, mutants and its five faults) and the edit's frozen,
equivalence, RTL compare, structure, crossings and gate-level checks
passed, and its own slack check failed as its pending row gives::

   FAIL  eco_setup        -581.5 ps  at least 0, global routes

3 Release 1.3
=============

Every own check passed on the all-layer layout: utilization (58.7% of the
core routed, 59.3% with spares, 70.0% with decap), the clock report
(core flops 282 to 319 ps, skew 59.0 ps in ``clk`` and 4.1 ps in
``ctl_clk``), hold buffers (7.68% of cell area), SLVT (0%), the
four-state reset, the scan shift through all 16 chains (chain 4 of 639
flip-flops) and the level-above comparison (48 of 48, equal to release
1.2.1's within 0.1 ps). The spare list holds 1,273 spares, the bit's
flip-flop left out. The sign-off passed 28 checks, among them frozen
(placement, pins, pin order, outline and clock tree kept; 189 cells
added, none removed, resized or moved, 460 nets rerouted), goals,
equivalence and the RTL compare with the release 1.3 RTL, gate-level
simulation of all ten runs of the release 1.3 bench on the synthesized
and routed netlists (20 of 20), DRC, LVS, routing, IR and power, and
left two checks open::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.024093 ns, g_region_buffer[2].u_buffer.u_macro/rdata_out[40] to
         u_installer.g_queue[0].g_entry[8].u_gate.u_cell/ENA; 48 of 21988 endpoints miss, by 0.4213 ns in all
   OPEN  faults       11 of 12 items passed
         fail r13_increment_top_bit: no item of bench went from pass to fail

The worst slack of each mode and corner is given in the following table
beside release 1.2 (run s16, equal to this run's block).

======  ======  ============  ============  ============  ============
Mode    Corner  Setup, 1.2    Setup, 1.3    Hold, 1.2     Hold, 1.3
======  ======  ============  ============  ============  ============
func    SS      +46.3 ps      -24.1 ps      +34.9 ps      +35.3 ps
func    TT      +206.8 ps     +206.5 ps     +23.5 ps      +23.5 ps
func    FF      +283.7 ps     +283.9 ps     +14.6 ps      +14.6 ps
shift   SS      +4,768.7 ps   +4,768.6 ps   +34.9 ps      +35.3 ps
shift   TT      +4,839.3 ps   +4,839.2 ps   +23.5 ps      +23.5 ps
shift   FF      +4,878.8 ps   +4,878.8 ps   +14.6 ps      +14.6 ps
======  ======  ============  ============  ============  ============

The change costs 70.4 ps of worst setup at SS, on the paths that run e4
names (region buffer 2's type bits through the lane gates into the
installer's queue clock gates), and none of worst hold at FF. Power is
98.67 mW against 98.63 mW (macros 86.7 mW), and the drop is 1.22% (7.7
mV) on VSS and 0.90% on VDD, as in release 1.2. Mutants caught 30 of 30
and 20 of 20, and coverage is 99.6% of lines and 99.5% of branches of the
release 1.3 RTL. ``runs/signoff.csv`` gained the 24 figures of the
``menkib_rpf_eco_all`` configuration.

4 Unchecked
===========

The region buffers' and tier macros' timing views are typical only, so
the missing paths, which start at the region buffers' read pins, are
estimates. The DRC deck judged 80 of the die's 400 windows, and LVS
traces metal only.
