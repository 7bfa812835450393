.. ===========================================================================
.. f1_to_f10_release_1_2.rst : release 1.2 layout runs
.. ===========================================================================

====================================
Runs f1 to f10: release 1.2 layout
====================================

The release 1.1 RTL was laid out anew by the whole flow, with spare
clusters after global placement and decap before detailed routing. Each run
took one to two minutes from synthesis to GDS on eight threads. Timing is
the sign-off command's slack check where it was run (``--only slack``), and
the flow's final report otherwise, which read setup 6 to 9 ps and hold
about 1.3 ps below the sign-off.

1 Plain layout
==============

Run f1 laid the 1.1 RTL out without spares. Setup ended at +22.0 ps in the
flow's report, on the installer's candidate key, against +32.0 ps for the
release 1.0 layout in the same report, so the change of netlist alone moved
the worst path.

2 Decap against the routed repair
=================================

Run f2 added 33 spare clusters and 28,577 decap cells (LVT). The repair on
the routed layout then undid its only round, and hold at FF stayed at
+5.0 ps::

   [ERROR DPL-0050] No fillers found for RVTN.
   [WARNING RCX-0913] Round 1 failed: DPL-0050

The message comes from the repair's own legalization, which did not
finish with the decap cells in the rows. Why it looks for a filler there
was not traced. With decap in the
flavour of the cell to its left (f3), fixed, or with four times the free
sites left at each gap, it failed the same way on a one-site gap::

   [ERROR DPL-0002] Could not fill gap of 1 sites (0.05x0.27 um) at (74.79, 2.16) um between hold19138 and hold15923

In f4 the repair hook lifts the decap, repairs, and puts each decap back
unless a new cell took its site (886 of 21,036). The round was kept and
hold rose to +13.6 ps.

The routed DEF of f4 then showed 44,427 decap cells against the 20,150 of
the flow's own step. The fill stage had laid 24,277 more, because the
platform appends its decap cells of the second flavour to a plain filler
setting. The release 1.0 layout holds 28,263 such cells for the same
reason. From f5 the filler setting is an override and the fill is filler
alone.

3 Margins
=========

The sign-off read f5 at +54.8 ps of setup and +11.1 ps of hold, under
release 1.0's +12.4 ps. The routed repair had aimed at 8 ps of hold, and
the sign-off reads about 1 ps below the flow. An aim of 11 ps (f6) gave
+13.0 ps.

Run f7 placed base clusters only where eight registers lay within reach,
which dropped two clusters over empty corners. The changed placement left
the candidate key at +27.3 ps in the flow's report, and the repair stopped
there because it aimed at 0 ps. With an aim of 35 ps (f8) it ended at
+37.9 ps, and the sign-off read +46.3 ps.

4 After the plan's review
=========================

The review (design review, section 5) asked for more spares near the
installer's arbitration, clusters in every bank channel and larger
clusters. Run f9 placed 49 clusters of 26 cells, and hold fell to +11.5 ps
in the sign-off. An aim of 14 ps (f10) gave +14.6 ps, with setup at
+46.3 ps. The figures of the two runs are given in the following table.

=============================  ===========  ===========
Figure                         f9           f10
=============================  ===========  ===========
Setup, SS, sign-off            +46.3 ps     +46.3 ps
Hold, FF, sign-off             +11.5 ps     +14.6 ps
Hold, FF, flow's report        +12.8 ps     +15.2 ps
Hold buffers, share of area    7.47%        7.63%
Decap cells (placed / kept)    20,571 /     20,571 /
                               19,614       19,486
=============================  ===========  ===========

The congestion estimate of the placed f10 design finds 314 gcell edges
over their adjusted capacity, all with free tracks, and global routing
ends with 1,163 edges over capacity and 0.6% of the die above what
detailed routing can fill (112% at the installer's crossbar, against
1,067 edges for release 1.0). Detailed routing ends with no violation.

5 Not checked
=============

The runs f2 to f4 and f7 were judged by the flow's report only. The
level-above comparison was first run on f8, where it read the SS hold
into ``scan_*`` 9.1 ps above flat timing, and on f10 it reads the SS hold
into ``miss_*`` 8.5 ps above flat. That figure stands open in
``signoff/pending``.
