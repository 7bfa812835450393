.. ===========================================================================
.. c1_to_c6_compact_floorplan.rst : derivative floorplan trials
.. ===========================================================================

===============================================
Runs c1 to c6: floorplan of the compact outline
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

=====================  =========  ===========  ===========  ===========  =====  =====  =====  =====  =====
Run                    Placed     Tree setup   GR setup     GR hold      M2     M3     M4     M6     Total
=====================  =========  ===========  ===========  ===========  =====  =====  =====  =====  =====
Release 1.4            +27.9      +23.4        +22.8        +10.0        45     0      124    127    296
c1, plan               -6.6       +16.2        +22.8        +10.0        24     2      24     142    194
c2, open M6 on buffers +48.2      +24.0        +18.1        +10.1        19     5      6      69     101
c3, buffers 2, 3 west  +19.2      +4.6         +19.5        +10.1        42     16     47     62     171
c5, c2 + early -15 ps  +48.2      +30.3        +14.0        +10.0        17     0      15     150    182
c6, c5 + raised pairs  +57.0      +36.0        +14.0        +10.0        49     0      125    173    347
=====================  =========  ===========  ===========  ===========  =====  =====  =====  =====  =====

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

3 Choice
========

Run c6 is the derivative's layout: it passes the drop and the skew,
which c2 fails, and its detailed route is clean. The drop and skew are
limits of the specification, while a global route without overflow is
the aim, so the overflow is left open.

4 Open
======

Global routing of c6 ends 347 tracks over capacity, c2's best figure was
101. What limits it is the cut through the eastern region buffer, which
all four buffers' words cross in at most about 15 um of rows and M6
(c2 counted 806 nets against about 850 tracks), and the channel mouths
of banks 2 and 3, where the placer puts the lane logic and queue cells.
A floorplan that feeds the corner from a bump row and leaves more rows
across the buffers' cut was not found in the six trials.
