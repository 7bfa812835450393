.. ===========================================================================
.. o1_to_o4_overflow_1ghz.rst : global-route overflow of the 1 GHz grade
.. ===========================================================================

=======================================================
Runs o1 to o4: global-route overflow of the 1 GHz grade
=======================================================

The 1 GHz grade starts from the release 1.4 floorplan with the changes of
run g21 (``g16_to_g24_band_stacks.rst``), each behind a setting that only
``flow/config_1ghz.mk`` exports, so that the 900 MHz hooks run as before.
Each run was laid out by ``make GRADE=1ghz route`` from the floorplan on
and judged on the flow's global route (overflow by layer from
``5_1_grt.log``, setup at SS from ``5_1_grt_timing.rpt``). The drop was
checked by ``signoff run signoff/menkib_rpf_1ghz.toml --only ir,power`` on
the routed layout of runs o2 and o4. The 1 GHz grade's timing flow (the
flavor step) was not yet in these runs, so their setup figures are before
any SLVT cell.

1 Band rails
============

Runs g19 to g21 took the overflow of the crossbar band's strap columns
away by keeping one core-strap stack in four on each band rail, but the
band's lowest rows then dropped 3.10% on VDD and 2.10% on VSS, because a
rail was fed only every 21.6 um. Run o2 keeps the M2-M3 via of every
thinned stack and joins the M2-M3 vias of each strap column and net with
one M3 stripe, 0.09 um wide (a width of the M3 width table, the same as
the via's pad), from the bottom of the band to its top. The stacks that
are kept, one rail in four of each column, feed the stripe, and the stripe
feeds every rail it crosses. Each rail is then fed again at the 5.4 um
strap pitch, through about 1 um of M3, while M4 keeps the tracks that g21
freed. The stripes take about five of the 150 M3 tracks in every 5.4 um,
and M3 has no overflow in any run.

The following table gives the drop of the sign-off's analysis.

=========================  ==============  ==============  ==============
Figure                     g21, 900 MHz    o2, 1 GHz       o4, 1 GHz
=========================  ==============  ==============  ==============
Drop VDD, worst            3.10%           1.23%           1.23%
Drop VSS, worst            2.10%           1.49%           1.55%
Worst VDD in the band      19.5 mV         5.4 mV          4.6 mV
Worst VSS in the band      13.2 mV         4.8 mV          4.4 mV
Total power                99.13 mW        109.78 mW       110.19 mW
=========================  ==============  ==============  ==============

The worst drop of both nets now lies in the region buffers (in o2 VDD at
buffer 2 and VSS at buffer 1, in o4 both at buffer 3), not in the band.
The limit is 2%.

2 Region buffers
================

Below the tier, only the south band, M6 over a region buffer and the
crossbar band carry horizontal wires past a buffer. In o2, 1,360 to 1,460
horizontal route guides crossed a vertical line through buffer 2 below
the tier. Over the buffer, M6 was full along its whole height (22 to 34
guides in each 2.85 um, the M6 straps taking the rest), and the south band
and the crossbar band carried 95 to 130 guides in each 2.85 um, about as
many as their gcells hold. The overflow of o2 lay at buffer 2, 34 gcell
tracks in the band above it and 27 over it. The same count gave about
1,200 at buffer 1, about 1,060 at x = 198 um and under 750 east of it.

Run o3 turned buffers 1 and 2 to face the compactor and the lane logic
between the pairs. Their own words then no longer cross them, but the
overflow rose to 198 tracks, 42 of them over buffer 1, which the words of
buffer 0 still cross, and 49 over the tier macros. Run g12 had found the same on
the release 1.4 grid, and the change is not kept.

Run o4 moves buffers 2 and 3 east by 8.1 um as a pair (``EAST_PAIR_SHIFT``),
with the same faces and channel, to where o2 counted 1,100 to 1,280 wires.
The band and rows over buffer 2 went from 61 to 11 gcell tracks, and the
rest of the overflow moved to buffer 1 (30), the tier macros' pin edges
(40) and the north band (12). The late paths of o4 start at buffer 3,
which is now 8.1 um farther from the lane logic.

.. image:: ../doc/images/menkib_rpf_congestion_o4.png
   :width: 60%

3 Runs
======

The following table gives the overflow of each run by layer, in tracks,
and the flow's setup at SS at global route.

=====  ===========================================  ======  ======  ======  ======  ==========
Run    Change                                       M2      M4      M6      Total   Setup ps
=====  ===========================================  ======  ======  ======  ======  ==========
o1     g21 on the 1 GHz grade                       22      42      70      135     -3.9
o2     o1, thinned stacks fed by M3 stripes         19      23      83      125     -15.2
o3     o2, buffers 1 and 2 facing the middle        24      32      142     198     -21.2
o4     o2, buffers 2 and 3 moved 8.1 um east        10      18      95      123     -23.8
=====  ===========================================  ======  ======  ======  ======  ==========

Run o1 also had one track on M3. The grid of o1 and o2 is the same but
for the M3 stripes, so their difference in setup (11 ps) and in M6 is the
spread of placement from one grid to another. Detailed routing of o2 and
o4 ended with no violation.

4 Open
======

Global routing of the 1 GHz grade still ends 123 tracks over capacity in
run o4, and 95 in run h3, which is o4 with the grade's flavor step
(``h1_to_h3_grade_1ghz.rst``). What is left is M6 demand over buffer 1
and over the tier macros' pin edges, where the vertical lines through the
buffers below the tier carry nearly as many wires as they have tracks.
Zero needs fewer wires across those lines, from the lane logic and the
compactor placed by pair, which none of these runs tried. The runs were
made on a tree whose fill list had no SLVT filler yet, so the layouts of
o2 and o4 were filled for the drop check with the SLVT fillers added to a
copy of the configuration outside the tree, and taken to their final DEF
and GDS without the timing views. Their slack, DRC, LVS and the own checks
were not judged; run h3 judged those of the same floorplan.
