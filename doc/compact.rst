.. ===========================================================================
.. compact.rst : area-reduced derivative floorplan plan
.. ===========================================================================

==================================================
Menkib-RPF area-reduced derivative floorplan plan
==================================================

1 Derivative
============

The area-reduced derivative (``menkib_rpf_compact``, release 1.6) is the
900 MHz block of release 1.4 in a die 13% smaller. The chip places one
engine per core, 128 in all, so each square micron saved counts 128
times. The RTL, the synthesized netlist, the constraints by mode, the
ports and the order of the ports along each edge are those of release
1.4. The outline, the pin positions, the floorplan, the power grid and
the LEF are the derivative's own. Releases 1.4 and 1.5 are built and
signed off beside it from the same tree.

``make GRADE=compact`` builds the derivative in ``build/compact`` with
the flow settings of ``flow/config_compact.mk`` and the floorplan scripts
of ``flow/compact/``. It runs synthesis from the same RTL and constraint
files as the 900 MHz block and stops unless the netlist is byte-equal to
the block's (SHA-256 ``e8a5ff9a...`` in release 1.6, ``979314bb...`` from
release 1.7, whose RTL gates three handshake outputs with the core reset
and moves all three layouts). The RTL does not change in release 1.6,
because a change would move both signed-off layouts as well. A path that
the outline cannot close is a floorplan matter.

2 Targets
=========

The derivative's limits stand in the specification's own limits of the
derivative (``signoff/menkib_rpf_compact.limits.toml``). They are those
of release 1.4 but for the die area. The following table gives the
targets that differ and the own targets that read their range from the
derivative's configuration.

=========================================  ==================  ==================
Target                                     Release 1.4         Derivative
=========================================  ==================  ==================
Die area                                   at most 37,367 um2  at most 32,500 um2
Die aspect ratio                           1.6 +/- 2%          1.6 +/- 2%
Starting utilization                       52% (48 to 56)      60% (56 to 64)
Placed utilization                         at most 64%         at most 72%
Setup at SS, hold at SS, TT and FF         at least 0          at least 0
Insertion, core flops and SRAM clocks      at most 350 ps      at most 350 ps
Insertion, control flops                   at most 420 ps      at most 420 ps
Skew per domain                            at most 80 ps       at most 80 ps
Hold buffers                               under 10% of area   under 10% of area
SLVT cells                                 at most 35%         at most 35%
Static drop per rail                       at most 2%          at most 2%
Global-route overflow                      none (aim)          none (aim)
=========================================  ==================  ==================

3 Outline
=========

Synthesis gives 6,360.7 um2 of standard cells (39,421 cells). The twenty
macros cover 12,172.2 um2 by their LEF outlines (sixteen of 16.72 x 42.0
um and four of 8.36 x 28.0 um). At 60% starting utilization the core
needs (6,360.7 + 12,172.2) / 0.60 = 30,888 um2. The die keeps release
1.4's ring of 2.16 um between die and core, and its width must be 1.6
times its height within the target check's 2%.

A core of 511 rows of 0.27 um and 4,136 sites of 0.054 um is 223.344 x
137.97 um (30,814.8 um2). Its die is 227.664 x 142.29 um, a ratio of
1.600 and an area of 32,394.3 um2, 108 um2 under the limit. The starting
utilization is 60.14%, the grid point nearest 60% at a ratio of exactly
1.6. Smaller cores would also pass (510 rows give 60.26% at 1.603), but
the outline follows the locked limit's own derivation. The utilization
window of the own checks is the block's rule about the new target, 4
points either side of 60%, and the placed ceiling 8 points above it. ``flow/config_compact.mk`` gives
``DIE_AREA = 0 0 227.664 142.29`` and ``CORE_AREA = 2.16 2.16 225.504
140.13``, and every floorplan script reads the outline from the database.

4 Floorplan
===========

4.1 Tier
--------

The tier keeps its four bank slices in the north-east, each two rows of
two macros with their pin edges facing a vertical channel, under a north
band of 10.8 um. The channels narrow from 18 um to 16 um, the
architecture's least. Rows stop 1 um short of a macro, so a channel keeps
14 um rows, which still take a tap. A slice is 49.44 um wide and the tier
197.76 x 84.096 um, from x = 27.744 to 225.504 um and y = 45.234 to
129.33 um. Each channel holds its bank's address mux, tag compare, way
select, install queue and hold buffers as before, in 11% less area. A
bank's lookup logic (91 um2) and install queue (390 um2) come to 481 um2
of synthesized cells. The channel's rows are 14 um wide, of which 2 um
along each pin edge is kept for hold buffers and the next 4 um is held
to 40% density, so the channel places about 605 um2 at full density
against 773 um2 in release 1.4. Repair and hold buffers will push part
of each queue out of the channel's mouth into the rows under the tier,
which the trials show.

4.2 West column and south band
------------------------------

The tier leaves a west column of 25.584 um beside it and 43.074 um of
rows under it, against 34.4 um and 53.6 um in release 1.4. The region
buffers and the crossbar band of release 1.4 (28 um and 14.04 um) would
leave 1 um of rows under a buffer, so the buffers leave the span of the
tier.

The four region buffers stand in the south-west corner as two facing
pairs side by side, on the core's south edge, buffers 0 and 1 to the
west (x = 2.16 to 34.88 um) and 2 and 3 east of them (x = 34.88 to
67.6 um), each pair with a 16 um channel between its pin edges. The
lane logic and the bank crossbar of the installer sit in the 15.07 um
band above the pairs and east of pair 2 and 3, where all four buffer
words meet. The fill register, the predecoder and the compactor fill the
rows under the tier east of the pairs (x = 67.6 to 225.5 um). The layout
raises the pairs off the south edge (section 9).

The west column beside the tier holds the region tracker, the control
registers, the counters and the clock divider, with the AXI4-Lite and
scan pins on the west edge beside it and the miss pins above it.

4.3 Pins
--------

Every port keeps its edge, layer and order. The following table gives
the positions of each group.

=======  ===================================  ======  ==================  ===========
Edge     Group                                Pins    Span (um)           Pitch (um)
=======  ===================================  ======  ==================  ===========
North    ``miss_*``                           50      2.16 to 27.744      0.51
North    ``lkp_*`` requests                   49      27.744 to 112.83    1.74
North    ``clk``, ``rst_n``                   2       112.83 to 114.83    1.0
North    ``lkp_*`` responses                  53      114.83 to 225.504   2.09
South    ``l2_req_*``                         49      2.16 to 67.6        1.34
South    ``l2_fill_*``                        519     67.6 to 225.504     0.30
West     AXI4-Lite, ``ctl_phase``, scan       141     140.13 to 31.2      0.77
=======  ===================================  ======  ==================  ===========

North and south pins lie on M5 and west pins on M4, as in release 1.4.
The fill pins keep slot order under their slot decoders at 0.30 um, six
M5 tracks a pin. The request pins lie under the region buffers, whose
obstructions end at M4, so their M5 wires pass over the buffers. The
west pins stop 1 um above the buffers, because an M4 pin there would
meet buffer 0's obstruction.

5 Wire budget
=============

Release 1.4's global routes (run s30's ``route.guide``) were counted with
``scripts/cut_wires.py``, which counts the nets whose guides cross a line
on the layers that run across it. The following table gives the counts
of release 1.4 at its own cuts.

=============================================  ======  ======  ======  ======
Vertical cut of release 1.4                    Nets    M2      M4      M6
=============================================  ======  ======  ======  ======
x = 100 um, under the tier, through buffer 1   1,147   434     364     446
x = 140 um, under the tier, between the pairs  1,564   614     739     429
x = 185 um, under the tier, between 2 and 3    1,014   362     482     327
x = 140 um, over the tier macros               654     14      7       634
x = 140 um, north band                         348     130     157     92
x = 20 um, whole height, west strip            699     369     376     169
=============================================  ======  ======  ======  ======

Run o2 found that full rows hold 95 to 130 horizontal guides in each
2.85 um gcell, about 38 a micron, and that over a macro M6 alone holds
8 to 12 a micron after the straps. The derivative's cuts then offer the
following capacities against the demand expected from release 1.4.

=============================================  ==========  ============  =========
Cut of the derivative                          Capacity    Demand        Use
=============================================  ==========  ============  =========
Vertical, under the tier east of the buffers   1,640       1,564         95%
Vertical, over the tier macros                 860         654           76%
Vertical, north band                           410         348           85%
Vertical, through the eastern buffer           850         about 800     94%
Horizontal, west column beside the tier        970         about 700     72%
=============================================  ==========  ============  =========

Under the tier east of the buffers, the whole 43.07 um is rows, so the
busiest cut of release 1.4 (x = 140 um, 1,564 nets in 53.6 um) fits
with 5% to spare. A cut through a buffer has only the rows of the band
above it (15.07 um, 570 tracks) and M6 over the buffer (28 um, 280). The
eastern buffer's cut is the tightest, because every wire between the
corner and the rest passes it: the four buffers' own words (4 x 64 read
data, 4 x 71 write data and address, 4 x 7 read address, about 570), the
lane words where the placer puts the lane logic east of the corner, and
the west column's wires to the south band. The
horizontal cut through the west column beside the tier is crossed by
M3, M5 and M7 on 25.6 um. Release 1.4's own 34.4 um west strip carried
699 nets across its whole height.

The demand under the tier is the least certain figure. Run g21 and the
1 GHz grade's runs found the crossbar band's strap via stacks and M6 over
the inner buffers to be the causes of overflow; the first is kept out by
thinning the core-strap stacks in the band above the buffers as in the
1 GHz grade (``BAND_STACKS = fed``), the second by the buffers' place.

6 Power grid
============

The grid is release 1.4's (``flow/pdn.tcl``): M1 and M2 rails, M5 and M6
straps every 5.4 um, M7 every 10.8 um and M8 and M9 every 10.8 um, with
the tier's denser M5 and M7 and the buffers' dense grid. The tier's
macros draw the same 64 mW in 197.76 x 84.1 um against 205.76 x 84.1 um,
4% more per area. Release 1.4 read 1.16% on VSS at the tier and region
buffers. The four buffers now stand together, and the drop analysis
charges each its Liberty clock power (2.42 mW a clock pin at 900 MHz,
4.84 mW a buffer), 19.4 mW in 65.4 x 28 um, so their corner is the place
to watch. The corner also lies below the lowest VSS bump row (y = 40 um)
of the bump script. The drop is measured by the sign-off's drop check on
every routed trial. The bump feed points
are regenerated for the new die by ``scripts/bump_sources.py``. The
layout thins the M6 straps over the buffers and raises the buffers
across the VSS bump row (section 9).

7 Clock tree, scan and spares
=============================

The clock pin stays at the middle of the north edge. The farthest
region buffer clock pin lies about 218 um away (Manhattan) and the
farthest corner of the core about 250 um, against 270 um in release 1.4,
so the insertion limits keep their margin. The skew of the clk domain
counts the macro clock pins, which are built early, so it is judged on
every routed trial beside the insertion delay. The tree builder, its buffers and its layers are
release 1.4's; the layout changes its slew aim and the macro clock
pins' offset (section 9), because the margin foreseen here was not
there. Scan swaps and stitches 16 chains by location after the
first global placement as before, with core flops at both ends of each
chain. The spare clusters are placed by ``flow/spare_cells.tcl`` on a
grid over the free rows that it finds by query, so they follow the new
outline.

8 Trials
========

Each floorplan is judged at placement and global route before any
detailed route: setup at SS with scan, clock gates, OCV and uncertainty,
the overflow by layer, and the density and congestion maps, beside
release 1.4 at the same stages. A failing trial is read for its cause and
the next one changes what the maps and paths show. If the south-west
pairs fail on the cut through them or on the read paths to bank 3 (about
130 um from the lane logic against 80 um in release 1.4), the second
floorplan is the file of four buffers in the west column beside the tier,
with the tracker and control logic moved under its foot.

9 As built
==========

The layout (run c7, ``runs/c1_to_c7_compact_floorplan.rst``) differs from
the plan above in four settings of the derivative alone, each found by a
trial:

- The region buffers' M6 straps are at 5.4 um and their M7 at 2.7 um
  (``BUFFER_GRID = open_m6``), as in the 1 GHz grade, because M6 is the
  only horizontal layer over a buffer and the words of the western pair
  cross the eastern one there (run c2: overflow 194 to 101 tracks).
- The two pairs stand 12 rows below the tier, from y = 14.0 to 42.0 um,
  with 11.9 um of rows under them and 3.2 um of band above them, so that
  the VDD bump row at y = 20 um and the VSS row at y = 40 um cross them
  as in release 1.4. On the south edge (run c2) the drop on VSS was
  2.81% at region buffer 0; raised (run c6) it is 1.57%. The band's
  logic moves east of the pairs and under them.
- The macro clock pins are built 15 ps early in place of 25 ps
  (``MACRO_CLOCK_EARLY``), which took the clk domain skew from 83.0 to
  72.4 ps with the buffers in the corner nearest the tree's south-west
  branches.
- The clock tree aims at a slew of 40 ps at the registers in place of
  50 ps. At 50 ps the denser rows gave a tree of up to ten levels whose
  latest core flops, behind the installer queue entries' clock gates,
  arrived at 375.8 ps at SS (run c6); at 40 ps the tree has up to eight
  levels, the core flops arrive at 288.8 to 339.0 ps and the clk domain
  skew is 50.2 ps.

Global routing ends 285 tracks over capacity, which stays open (the
overflow runs against the cut through the eastern buffer, as section 5
foresaw at 94% of its tracks, and the channel mouths of banks 2 and 3).
