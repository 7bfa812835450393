.. ===========================================================================
.. r1_to_r5_route.rst : first routed layouts and the clock tree
.. ===========================================================================

=======================================
Runs r1 to r5: clock tree and routing
=======================================

The placed layout of run p5 was taken through the clock tree, repair at
both corners, routing on M1 to M7, fill and the GDS merge. Setup met from
the first run, so the runs were spent on the router's violations and on the
clock checks of the sign-off command.

1 Router violations between tier macro rows
===========================================

Run r1 left 8 spacing violations on M4 where the two rows of tier macros
touched. The lowest pin of a ``fakeram_256x64`` lies 0.048 um above its
edge, short of the 0.072 um that M4 needs beside the wide obstruction of
the macro below it. A gap of one M4 track between the rows gave 14
violations between the two macros' obstructions (r2), and a gap of two
tracks (0.096 um) gave none (r3). The floorplan keeps that gap.

2 Clock slew and skew
=====================

The sign-off command's timing of r4 passed setup (+27.7 ps) and hold
(+4.4 ps) but failed its clock check::

  fail slew/func/TT: 162.1 ps (at most 60), u_installer.g_queue[2].g_entry[0].stored[7]/CLK; 27 of 7591 pins over

The latest flop was clocked at 370 ps and the skew was 102 ps. The cause
was the double-spacing rule on every clock net from M5 to M7, which made the
leaf routes long. Trials on the same placement gave a skew of 95 to 101 ps
with the rule on M5 to M7, 48 to 60 ps with no rule and 42 to 56 ps with the
rule on the M7 trunks only. Run r5 keeps the rule on the M7 trunks only,
builds the macro clock pins 25 ps early at the slow corner (55 ps early had
pushed the skew of the clk domain past 80 ps), and buffers every output
port, which the scan stitching had left driven straight from flops.

3 Figures
=========

The sign-off command's figures of r4 and r5 are given in the following
table.

==========================  ==========  ==========
Figure                      r4          r5
==========================  ==========  ==========
Setup slack, SS             +27.7 ps    +58.8 ps
Hold slack, FF              +4.4 ps     +8.8 ps
Clock-pin slew, TT          162.1 ps    44.5 ps
Skew, clk                   102 ps      39.7 ps
Port skew                   --          11.3 ps
slack, electrical, clocks   fail        pass
==========================  ==========  ==========

4 Not checked
=============

DRC, LVS, power and drop were not run on these layouts. The flow's own
grid analysis read 15% of drop on VDD, but it feeds the grid at other
points than the sign-off bumps, so it does not decide.
