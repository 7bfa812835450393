.. ===========================================================================
.. layout_1_4.rst : release 1.4 floorplan and congestion plan
.. ===========================================================================

=============================================
Menkib-RPF release 1.4 floorplan and routing
=============================================

1 Starting point
================

Release 1.4 lays out the release 1.3 RTL anew at 900 MHz, inside the
outline, pins and pin order of release 1.2. The floorplan of release 1.2
(block specification, section 9.1) puts the four region buffers in two
facing pairs under the boundaries of bank slices 0 and 1 and of slices 2
and 3, with the installer's bank crossbar in an 8.64 um band between them
and the tier. That floorplan leaves two problems, which this plan
addresses.

The first is setup at SS. Release 1.3 in new cells on the routed release
1.2 layout missed by 24.1 ps (run s22). Its late paths start at the type
bits of region buffer 2 (``rdata_out[40]``, 17 loads, 82 fF, about
100 um of wire), pass the lane terms of ``RETURN_OFF`` (kill, kept, rank,
bank need and room) and end at the clock-gate enables of the installer's
queue entries, in all four banks. Every lane feeds the rank and room of
every bank, so the lane logic wants all four buffer outputs close
together, while the entry enables sit with the queues in the four bank
channels. With the pairs 103 um apart, the lane logic of the far pair is
always far from the near one.

The second is global routing. The routed release 1.2 layout, rebuilt from
its commit, ends global routing with 1,163 tracks of overflow on 1,152
gcell edges, 1,161 of them on the horizontal layers (M2 47, M4 99, M6
1,015). The following table gives the overflowing gcells by area, from the
congestion report.

================================================  =========  ==========================
Area                                              Gcells     Cause
================================================  =========  ==========================
Over the tier macros (none in the channels)       808        M6 alone carries
                                                             horizontal signals there
Over region buffer 1                              120        M6 alone, under the dense
                                                             buffer grid
Crossbar band, x 80 to 120 um                     94         lane words and bank data
Over region buffer 2 and the band beside it       45         as above
================================================  =========  ==========================

Over a macro, only M6 carries horizontal signals, because the macros
block M1 to M4 and M8 is left to the supply. The macro grids put an M6
pair of 0.288 um straps every 2.7 um there, which blocks about 12 of the
42 M6 tracks in each 2.7 um, before the router's 25% capacity reduction.
A first layout of the release 1.3 RTL on the release 1.2 floorplan (run
g1) showed where the demand comes from. A global placement without
timing repair gave 31 tracks of M6 overflow, and the placed, clock-tree
and routed stages gave 646, 1,174 and 1,026 tracks, so the demand that
crosses the macros is mostly the buffers and wires added by timing repair
and the clock tree. Of the cells wired to a single bank's macros, 27% lie
in the range of another bank slice, which puts their wires over the
macros as well.

2 Changes
=========

The changes are judged at placement and global routing, and detailed
routing starts only when global routing has no edge over capacity and
setup at SS is within reach of +46.3 ps (release 1.2, run s16) on LVT and
RVT cells alone.

2.1 M6 over the tier macros
---------------------------

The M6 straps of the tier grid move from a 2.7 um to a 5.4 um pitch, as
in the core grid, while M5 keeps its 2.7 um pitch to meet the macros' M4
supply pins and M7 its 5.4 um pitch. M7 every 5.4 um, not M6, now carries
the current of each macro to M8, so the sideways path through M6 that
once gave 84 mV is no longer needed. The region buffers keep their dense
grid, because they were the worst drop on VDD before it, and the same
change over them read 2.05% on VSS (run g6).

2.2 Crossbar band
-----------------

The crossbar band grows from 8.64 um to 14.04 um, with the four buffers
moved down by 5.4 um. The lane words then have room to pass the inner
buffer of each pair in the band, where M2, M4 and M6 are all available,
instead of crossing it on M6. About 420 band cells under the buffers
move into the south band.

2.3 Pin edges
-------------

Each macro keeps its 2 um halo along the pin edge for the hold buffers,
and the next 4 um may be filled to 40% at most. Full rows there left the
pin wires no M2 or M4, so they ran on M6 over the macro's edge, which is
where the tier's overflow lay.

2.4 Region buffers in the middle (not taken)
--------------------------------------------

Placing both buffer pairs under the middle of the tier would shorten the
worst read path by about 29 um (about 15 to 25 ps), but the four buffers
would form a 70 um block that only M6 can cross, and the south band has
no room for the cells that it displaces. Pairs under slices 1 and 2 (run
g5) and buffers turned to face the middle (runs g10 and g12) gave more
overflow, not less.

3 Measures
==========

Each run records overflow by layer and area, with the congestion map, the
worst setup at SS per path group (buffer write, buffer read to queue,
queue to tier, lookup) by the flow's estimate at global route, the worst
hold at FF after the clock tree, utilization, and the ``l2_fill`` port
slack. Detailed routing takes under a minute on this
block, so every layout is routed once global routing has no overflow, and
its setup is judged by the sign-off's slack check, because the flow's
estimate read 6 to 13 ps away from the sign-off's in runs e4 and e5. The layout picture by unit is drawn before and
after, and the drop on both rails and the taps of every cut row are
checked. Setup below +46.3 ps after routing, or hold at FF below
+14.6 ps, is named with its path and cause in the run record.
