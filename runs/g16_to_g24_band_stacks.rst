.. ===========================================================================
.. g16_to_g24_band_stacks.rst : supply stacks in the crossbar band
.. ===========================================================================

=====================================================
Runs g16 to g24: supply stacks in the crossbar band
=====================================================

These runs came after the release 1.4 layout (run g15) and do not change
it: release 1.4 is the g15 layout, with 296 tracks of global-route
overflow. They look for the cause of that overflow, and give the changes
that the next layout starts from. Each run is the g15 build inputs with
the changes in its row, laid out by ``make route`` at 4 threads from the
floorplan on, and judged on the global route of the flow (overflow and
the flow's own setup estimate at SS). Run g21 was also taken to its views
and judged by the sign-off's slack, electrical, power and drop checks.
``g16_to_g24_band_stacks.patch`` beside this record holds the changes of
run g21 to ``flow/``, written by ``git diff`` in its work tree; the other
runs are described in the table.

1 Cause
=======

The core grid has an M5 strap pair every 5.4 um, and each strap meets the
M1 and M2 rails through a stack of M2-M3, M3-M4 and M4-M5 vias at every
rail it crosses, two stacks in each 0.57 um gcell. The M3 and M4 pads of
those stacks take M4 tracks at each rail, so a strap column is a column
of reduced horizontal capacity. In the crossbar band, where the lane words
of all four region buffers cross the block, the overflow of run g15 lay in
exactly those columns: at x = 88.6, 99.4, 131.8, 137.2, 175.0 and
180.4 um, each one or two gcells wide, from the top of the buffers to the
tier. Global routing alone, run again on a run's clock-tree database
(same layers and adjustment as the flow, the same placement) by
``g16_to_g24_route_probe.tcl`` beside this record at 3 threads, gave the
following; the script's header names each change.

=========================================================  ======  ======  ======  ======
Global route only, on the database of                      M2      M4      M6      Total
=========================================================  ======  ======  ======  ======
g15, as placed                                             46      110     109     266
g15, band stacks over the four buffers removed              40      42      83      165
g16, as placed                                             40      27      78      145
g16, band stacks thinned to one strap in four               27      14      37      78
g21, as placed                                             12      13      38      63
g21, M6 straps and their vias over the buffers removed      11      18      44      73
=========================================================  ======  ======  ======  ======

The same database routed again gives figures some 10% away from the flow's
own route (266 against 296 for g15), so a row is compared with the row
above it, not with the table below. The last row shows that the M6 that is
left over the region buffers is demand, not the straps: with no M6
supply strap over the buffers the overflow stays.

2 Runs
======

The following table gives each run's overflow by layer, in tracks, from
the flow's global route, and the flow's setup estimate at SS at global
route (run g15: +22.8 ps).

=====  =====================================================  ======  ======  ======  ======  ==========
Run    Change                                                 M2      M4      M6      Total   Setup ps
=====  =====================================================  ======  ======  ======  ======  ==========
g15    release 1.4 layout                                     45      124     127     296     +22.8
g16    g15, band stacks over the four buffers removed          30      44      79      153     +19.9
g17    g16, buffer grid M6 every 5.4 um and M7 every 2.7 um   32      57      57      146     +15.9
g18    g16, band stacks on every other strap, staggered       33      42      94      169     +23.3
g19    g17, band stacks on one strap in four, staggered       20      17      51      88      +24.9
g20    g19, band over each buffer at 50% density              32      29      74      135     +3.5
g21    g19, whole band at 65% density                         7       18      50      75      +25.2
g22    g21, stacks also thinned below the buffers             11      10      65      86      +22.3
g23    g21, strip below the buffers at 65% density            25      22      84      131     +3.4
g24    g22 and g23                                            19      36      71      126     +27.8
=====  =====================================================  ======  ======  ======  ======  ==========

In g18, g19 and later a rail keeps the stacks of every second or fourth
strap, the choice shifted by one strap from rail to rail, so that each
rail is still fed every 10.8 or 21.6 um and each column keeps a half or a
quarter of its stacks. A rail piece that would keep fewer than two (a row
cut short between two macros) keeps its first and last. A first version
of g19 without that rule left a 16 um rail piece in the slice 3 channel
with no stack, and the grid check stopped the floorplan. The density
limits of g20, g21 and g23 are partial placement blockages that
``flow/resize_post.tcl`` removes before detailed placement, because the
band's rows hold fixed tap cells, which the legaliser refuses under a
partial blockage (the first g20 and g21 stopped there, as g14 did).

Run g21 gives the least overflow, 75 tracks, with setup at global route
2.4 ps better than g15's. What is left lies over and beside the two inner
region buffers (map below), in M6, the only horizontal layer over a
buffer: wires between the middle of the block and the pair channels,
which lie on the far side of the inner buffers (the region buffers' write
data from the compactor side, buffer 3's read words to the banks in the
west, and installer nets). Denser or sparser limits in the band or below
the buffers (g20, g22 to g24) gave more, not less, and two of them cost
about 20 ps of setup.

.. image:: ../doc/images/menkib_rpf_congestion_g21.png
   :width: 60%

The map is drawn by ``flow/congestion_picture.py`` from the global route
of run g21, as the maps of releases 1.2 and 1.4 are.

3 Sign-off figures of run g21
=============================

Run g21 was taken to its views, and ``signoff run
signoff/menkib_rpf.toml --only slack,electrical,power,ir --out
build/signoff_g21`` in its work tree ended with slack, electrical and
power passing and the drop check failing::

   SIGNOFF FAIL menkib_rpf (not signed off): 3 passed; failed: ir; not run: ...

=============================  ==================  ==================
Figure                         g21                 g15 (run s28)
=============================  ==================  ==================
Setup, SS / TT / FF            +44.3 / +189.7 /    +48.4 / +205.6 /
                               +265.6 ps           +288.6 ps
Hold, SS / TT / FF             +39.9 / +23.6 /     +32.6 / +24.0 /
                               +14.4 ps            +14.3 ps
Drop, VDD / VSS                3.10% / 2.10%       1.03% / 1.16%
Leakage, total power           2.925 mW, 99.13 mW  2.917 mW, 98.74 mW
=============================  ==================  ==================

The worst drop on VDD is 19.5 mV at ``clkbuf_leaf_42_clk`` (93.42,
42.39 um) and on VSS 13.2 mV at ``remap10280`` (89.64, 44.28 um), both in
the band's lowest rows over the channel between region buffers 0 and 1,
beside region buffer 1, where no stack is kept and the rails are fed from
straps up to 21.6 um apart. The limit is 2%: thinning the stacks as g19 to
g21 do breaks it, and g16 to g20 were not taken to the drop check. The
setup figures and the other layout checks (DRC, LVS, the own checks) of
g21 were not judged beyond this run.

4 Conclusion
============

The stacks of the core straps were a cause of the crossbar band's
overflow that runs g1 to g14 did not find: thinning them in the band
halves the overflow of the release 1.4 floorplan, and the band density
limit of g21 takes it to 75 tracks. But the band's rails then drop more
than the limit allows, so the next layout has to keep them fed another
way where it thins the stacks, which none of these runs tried. Zero also
needs fewer wires across the inner region buffers, which only a change of
the buffer pairs' places or faces can give; g5, g10 and g12 tried such
changes before the stacks were thinned, and none has been tried since.
Release 1.4 keeps the g15 layout, which its ``make signoff`` judged whole.
