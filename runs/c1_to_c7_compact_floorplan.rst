.. ===========================================================================
.. c1_to_c7_compact_floorplan.rst : derivative floorplan trials
.. ===========================================================================

===============================================
Runs c1 to c7: floorplan of the compact outline
===============================================

The derivative's outline (227.664 x 142.29 um, 60.14% starting
utilization) was laid out from release 1.4's netlist, byte-equal by its
SHA-256, with the floorplan of the derivative's plan (the tier with 16 um
channels in the north-east, the four region buffers as two facing pairs
in the south-west corner). Each trial ran ``make GRADE=compact`` to the
clock tree and the flow's global route at 8 threads, and was judged on
the flow's setup and hold estimates, the overflow by layer of
``5_1_grt.log``, the congestion map and the guides counted by
``scripts/cut_wires.py``. The plan's review had been started before trial
c1, and its findings came back after trial c3. Runs c2, c5 and c6 were
taken through detailed routing and the final report, and the drop of c2
and c6 was judged by ``signoff run --only ir,power``.

1 Trials
========

Run c1 is the plan's floorplan. Its worst placed path (-6.6 ps before the
clock tree) runs from region buffer 0's read data through the lane logic
to an entry of bank 3's queue, about 195 um of wire, as the plan
foresaw. After the tree and repair, setup at global route equals release
1.4's (+22.8 ps). The overflow lay over region buffer 3, the eastern
buffer of the corner, where the words of all four buffers pass east to
the compactor and the lane logic. The guides of c2 (below) counted 271
nets on M6 over that buffer and 542 in the 15 um band above it, about
what the two hold.

Run c2 halves the M6 straps over the region buffers (5.4 um in place of
2.7 um) and doubles M7 there, as the 1 GHz grade does, because M6 is the
only horizontal layer over a buffer. Overflow fell from 194 to 101
tracks, most of it on M6 over buffer 3 (69) and the rest at the channel
mouths and pin edges of banks 2 and 3.

Run c3 keeps buffers 0 and 1 in the corner and stands buffers 2 and 3 one
above the other in the west column against the tier, pins west, so that
no buffer's words cross another buffer. It needed the band-stack step to
ignore buffers above the tier (``c3_buffer_column.patch``). The overflow
over the buffers went, but the placement spread the lane logic and queue
cells towards banks 2 and 3 and the overflow there grew to 171 tracks,
and setup after the tree fell to +4.6 ps. The change is not kept.

The following table gives each trial's figures beside release 1.4 (run
s30's build) at the same stages. Setup is the flow's worst slack at SS in
ps, hold the flow's worst slack at FF.

======================  =========  ===========  ===========  ===========  =====  =====  =====  =====  =====
Run                     Placed     Tree setup   GR setup     GR hold      M2     M3     M4     M6     Total
======================  =========  ===========  ===========  ===========  =====  =====  =====  =====  =====
Release 1.4             +27.9      +23.4        +22.8        +10.0        45     0      124    127    296
c1, plan                -6.6       +16.2        +22.8        +10.0        24     2      24     142    194
c2, open M6 on buffers  +48.2      +24.0        +18.1        +10.1        19     5      6      69     101
c3, buffers 2, 3 west   +19.2      +4.6         +19.5        +10.1        42     16     47     62     171
c5, c2 + early -15 ps   +48.2      +30.3        +14.0        +10.0        17     0      15     150    182
c6, c5 + raised pairs   +57.0      +36.0        +19.9        +10.6        49     0      125    173    347
c7, c6 + slew aim 40    +57.0      +19.3        +3.7         +10.0        48     1      133    103    285
======================  =========  ===========  ===========  ===========  =====  =====  =====  =====  =====

Runs c1 and c2 also had 2 tracks on M7, c3 had 1 on M5 and 3 on M7. Run
c5 is c2 with the macro clock change of section 2, on which the placer
laid out the same floorplan differently (182 tracks), so a spread of about
80 tracks between placements of one floorplan is to be expected. The
global-route wire length was 805,295 um (c1), 802,819 um (c2) and
811,609 um (c3), against 821,444 um for release 1.4.

.. image:: ../doc/images/menkib_rpf_congestion_c2.png
   :width: 60%

2 Drop and skew
===============

Run c2's routed layout failed the sign-off's drop check on VSS: 2.81%
(17.7 mV at region buffer 0) against 2%, with VDD at 1.21%. The worst
tenth of the die was the whole corner under y = 30 um, 13.8 mV even at
filler cells on the bottom row, while the rest of the block read under
7 mV. The bump script puts the lowest VSS row at y = 40 um, so the corner
was fed through M9 from 10 to 38 um away. In release 1.4 that row
crossed the buffers (13.7 to 41.7 um) and the worst VSS drop was 1.16%.

Its clock report failed the clk domain's skew at SS: 83.0 ps against
80 ps, the four buffers arriving at 226.9 ps while the latest core flop
arrived at 309.9 ps. The macro clock pins are built 25 ps early for hold
at their inputs, and the corner's short branch added the rest.

Run c5 builds the macro clock pins 15 ps early in the derivative
(``MACRO_CLOCK_EARLY = -15``), which leaves release 1.4 and 1.5 as they
were. Run c6 adds to it the buffers raised to stand 12 rows below the
tier (y = 14.0 to 42.0 um), so that both bump rows (VDD at 20 um, VSS at
40 um) cross them as in release 1.4. The corner's rows move below the
buffers (11.9 um) and the band above them shrinks to 3.2 um.

The following table gives the checks that decided run c6.

===========================================  ==============  ==============
Figure                                       c2              c6
===========================================  ==============  ==============
Drop VDD, sign-off                           1.21%           1.21%
Drop VSS, sign-off                           2.81%           1.57%
Total power, sign-off                        98.64 mW        99.24 mW
Skew, clk domain, SS (own clock report)      83.0 ps         72.4 ps
Core flop insertion, SS                      255 to 310 ps   282 to 340 ps
Flow setup at SS, final                      +37.2 ps        +42.6 ps
Flow hold at FF, final                       +15.2 ps        +15.2 ps
Hold buffers, share of cell area             8.04%           8.52%
Global-route overflow                        101 tracks      347 tracks
Detailed-route violations                    0               0
===========================================  ==============  ==============

The raised buffers cost global routing. Overflow rose to 347 tracks (M2
49, M4 125, M6 173) and the wire length to 854,830 um, with the demand
at the channel mouth and pin edges of bank 2 and over region buffer 3.
Detailed routing ended with no violation in both.

.. image:: ../doc/images/menkib_rpf_congestion_c6.png
   :width: 60%

3 Insertion delay, run c7
=========================

The session that followed the first six trials found no build on disk
(the machine had been replaced), so run c6 was rebuilt from the committed
scripts (``make GRADE=compact final``). Synthesis gave release 1.4's
netlist again, and the layout gave c6's placed, tree and final slacks,
wire length and overflow. Its global-route timing report gives +19.9 and
+10.6 ps, which replace the +14.0 and +10.0 ps first entered for c6 in the
table above; the figures of c1 to c5 could not be read again.

The own clock check (``make GRADE=compact clock-report`` on the routed
DEF with the flow's SPEF, functional constraints with the clock port's
driving cell) failed c6 on one figure: the latest core flop arrived at
375.8 ps at SS against 350 ps (min 316.5, mean 340.2), while the region
buffers (302 to 316 ps), the banks (318 to 326 ps) and the skew (73.6 ps)
passed. With the extracted views SPEF the same figure had been 373.4 ps.
Arrivals of the placed tree at every register clock pin, read in a
layout-tool session at SS with clock wires at M5's resistance, gave:

- all 10,174 core flops between 315 and 362 ps, because the tree is
  balanced to its slowest branch and every other branch is padded up to
  it (on the path to region buffer 0, three ``BUFx4f`` of fanout 1);
- 9,011 of them behind the 113 clock gates, whose gates arrive at 153 to
  258 ps, and each gate's group of flops spread over about 110 x 100 um
  (median, 80 flops a gate in the installer's queue entries, 172 in the
  lookup's), with the gates within 14 um (median) of their flops' centre;
- the latest flop, ``u_installer.g_queue[3].g_entry[11].stored[36]``,
  reached through root, four buffers, the entry's gate and two more
  buffers, ten levels in all, of which the last, a ``BUFx12f`` at 43.7 ps
  input slew, took 60 ps.

So the tree's depth and its slow edges at the slew aim of 50 ps, in rows
too full to put its buffers where they are needed, set the latency, not
one far branch. Two changes of the tree alone were built from c6's
placement and judged at the tree:

======================================  =========  ==========  ======  ========  =========
Tree options                            Buffers    Levels      Skew    Latest    Setup
======================================  =========  ==========  ======  ========  =========
c6: slew aim 50 ps                      1,096      7 to 10     56.7    361.6     +36.0
clock-gate copies allowed               1,096      7 to 10     56.7    361.6     +36.0
clusters at most 30 um across           2,045      6 to 8      45.0    342.2     +10.6
c7: slew aim 40 ps                      1,264      6 to 8      36.1    325.7     +19.3
======================================  =========  ==========  ======  ========  =========

Levels are the tree builder's path depths, skew its own at SS in ps,
the latest arrival and the setup (ps, at SS) those of the flow's report
after the repair that follows the tree. The
tree builder made no copy of any clock gate when allowed to. The 40 ps
aim gave the shallowest and earliest tree for a fifth more buffers and
was taken through routing as run c7 (the tree option is a setting of the
derivative alone, in the tool settings). Routed, the own clock check
passes every figure:

===========================================  ==============  ==============
Figure, own clock check at SS, flow SPEF     c6              c7
===========================================  ==============  ==============
Core flops, latency min / mean / max         316.5 / 340.2   289.3 / 312.9
                                             / 375.8 ps      / 339.0 ps
Control flops, latency max                   337.3 ps        306.6 ps
Region buffers, latency                      302.2 to 316.0  289.6 to 302.3
Banks, latest clock pin                      326.2 ps        306.4 ps
Skew, clk and ctl_clk domains                73.6, 14.7 ps   49.7, 5.4 ps
Flow setup at SS and hold at FF, final       +42.6, +15.2    +35.5, +15.2
Hold buffers, share of cell area             8.52%           8.77%
Cells                                        61,120          62,745
Global-route overflow                        347 tracks      285 tracks
Detailed-route violations                    0               0
===========================================  ==============  ==============

Its global-route wire length was 862,564 um. The setup at global route
fell to +3.7 ps, at the enables of bank 3's queue-entry clock gates, and
the repair after detailed routing brought it to +35.5 ps.

.. image:: ../doc/images/menkib_rpf_congestion_c7.png
   :width: 60%

4 Choice
========

Run c7 is the derivative's layout: it passes the drop, the skew and the
insertion delay, and its detailed route is clean. The drop, skew and
insertion delay are limits of the specification, while a global route
without overflow is the aim, so the overflow is left open
(``signoff/pending``, row ``compact_global_route_overflow``). The
sign-off of the layout is run s36, with its release run s37
(``runs/s35_to_s37_release_1_6.rst``).

5 Open
======

Global routing of c7 ends 285 tracks over capacity (M2 48, M3 1, M4 133,
M6 103), c2's best figure was 101. What limits it is the cut through the
eastern region buffer, which all four buffers' words cross in at most
about 15 um of rows and M6 (c2 counted 806 nets against about 850
tracks), and the channel mouths of banks 2 and 3, where the placer puts
the lane logic and queue cells. A floorplan that feeds the corner from a
bump row and leaves more rows across the buffers' cut was not found in
the seven trials.
