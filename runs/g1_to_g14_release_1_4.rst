.. ===========================================================================
.. g1_to_g14_release_1_4.rst : release 1.4 floorplan and global routing
.. ===========================================================================

=====================================================
Runs g1 to g14: release 1.4 floorplan and congestion
=====================================================

Release 1.4 lays out the release 1.3 RTL of the tree anew. Its synthesis
is the netlist of release 1.3.1's build, byte for byte (SHA-256 prefix
``e8a5ff9a``), so every difference below comes from the layout. The runs
were made with ``make final`` at 8 threads, in about four minutes each
to the routed layout, and judged on the global route's congestion report
(``flow/congestion.tcl`` reads the same layers and adjustment) and the
flow's own timing. The plan and its review are in the release 1.4
floorplan plan and the design review, section 8.

1 Cause
=======

Release 1.2, rebuilt from its commit, ends global routing with 1,163
tracks of overflow, 1,015 of them on M6. The map (left, release 1.2;
right, run g11) shows where.

.. image:: ../doc/images/menkib_rpf_congestion_r12.png
   :width: 48%

.. image:: ../doc/images/menkib_rpf_congestion_r14.png
   :width: 48%

Run g1 put the release 1.3 RTL on the release 1.2 floorplan. A global
placement alone, without timing repair, left 31 tracks of M6 overflow on
its own estimate, while the placed, clock-tree and routed stages of the
flow gave 646, 1,174 and 1,026. The overflow sat in columns over the
tier macros, each a few microns inside the macro's pin edge, and over
region buffers 1 and 2 at theirs. Over a macro only M6 carries horizontal
signals, and the tier grid put an M6 strap pair every 2.7 um there. At the
pin edges the 2 um halo and the rows beside it were full of hold buffers
and bank logic, whose M2 and M4 left the pin wires no room, so they rose
to M6 over the macro. Of the cells wired to one bank's macros, 27% lay in
another slice's range, which adds wires across the macros too.

2 Runs
======

The following table gives the overflow of each run's global route by
layer, in tracks, with the flow's final setup and hold figures where the
run was taken that far.

=====  ============================================  ======  ======  ======  ======  =========  =========
Run    Change                                        M2      M4      M6      Total   Setup ps   Hold ps
=====  ============================================  ======  ======  ======  ======  =========  =========
--     release 1.2, rebuilt from its commit          47      99      1,015   1,163   --         --
g1     release 1.3 RTL on the 1.2 floorplan          62      113     850     1,026   +41.6      +15.7
g2     tier M6 straps at 5.4 um                      51      137     488     676     +36.7      +15.9
g3     g2, crossbar band 14.04 um                    42      123     344     509     +46.7      +15.8
g4     g3, buffer M6 straps at 5.4 um                31      105     239     375     --         --
g5     g4, buffer pairs under slices 1 and 2         99      213     809     1,121   --         --
g6     g4, crossbar band 19.44 um                    35      68      283     386     +38.5      +15.4
g7     g4, every M6 strap 0.16 um wide               103     175     1,087   1,367   --         --
g8     g4, install queues fenced in the band         2,856   3,393   11,252  21,881  --         --
g9     g4, placement without timing                  42      89      479     610     --         --
g10    g3, all four buffers facing the middle        62      184     898     1,144   --         --
g11    g3, 40% density 2 to 6 um from pin edges      45      124     127     296     +39.7      +14.3
g12    g11, all four buffers facing the middle       63      109     182     354     --         --
g13    g11, crossbar band 19.44 um                   62      155     110     327     --         --
g14    g11, 40% density behind the buffers           --      --      --      --      --         --
=====  ============================================  ======  ======  ======  ======  =========  =========

Runs g2 and g3 took the plan's first two changes. M6 at the core's pitch
over the tier returned about 6 tracks in every 2.7 um, and the wider band
let the lane words pass the inner buffers. Run g4 did the same over the
region buffers, but the sign-off's drop analysis of run g6 read 2.05% on
VSS at region buffer 1 (12.9 mV, against 2%), so the buffers keep their
dense grid, as the review warned. Moving the pairs to the middle (g5) or
turning the inner buffers (g10, g12) crowded the middle, narrower straps
(g7) gave more overflow although they free tracks, and fences (g8) shut
every other cell out of the band, since the placer treats a region as a
placement domain of its own. Placement without timing (g9) left more
overflow and was dropped. Run g14 failed detailed placement.

Run g11 keeps the 2 um halo along each pin edge and holds the next 4 um
to 40% cell density. The tier columns went, and the overflow left is
210 gcells around region buffer 2 and the top of the pair 0 and 1
channel, where the lane words of each pair pass the inner buffer. Run
g11 is the release 1.4 layout. Detailed routing ends with no violation.

3 Sign-off of the layout
========================

The density strips were first left in place through decap and fill. The
sign-off's LVS of run g11 then found 640 n-wells with no tap, in rows
that decap and filler placement had left empty beside the macros, since
they take a partial blockage as a full one. ``flow/decap.tcl`` now
removes the strips after global routing, and run g15 is run g11 with that
change: the same global route, and LVS passes. Run s28 was a whole
``signoff run signoff/menkib_rpf.toml`` of the g15 build at commit
``ec28d03``, without ``--record``, and ended::

   SIGNOFF FAIL menkib_rpf (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but the record check, which compares the figures with
those recorded for release 1.2 and found the wire length 6.5% longer
(690,960 um against 648,930 um, tolerance 13,000 um). The new layout's
figures are recorded by the release's ``make signoff --record``, which
has not been run. The slack check read +48.4 ps of setup at SS on the
``l2_req_ready`` input into ``u_tracker.order_count[3]``, +49.5 ps from
region buffer 2 into the queue clock gates, and +14.3 ps of hold at FF
on the scan hop from ``u_lookup.r4_target[10]`` to
``u_lookup.r3_target[9]``, whose capture clock arrives 24 ps after the
launch clock. The drop is 1.16% on VSS and 1.03% on VDD, total power
98.74 mW. Every own check passed on the g15 build: utilization, clocks,
hold buffers (7.86%), SLVT share (0%), four-state reset, scan shift
through 16 chains, and the level-above table (48 of 48).

4 Open
======

Global routing still ends over capacity in 296 tracks, against the
requirement of none. The overflow left is at the region buffers, whose
dense grid the drop limit needs. No run with the buffers' words taken
around them (a channel of rows beside each inner buffer, or the lane
logic split per pair) was made. Runs g16 to g24 (``g16_to_g24_band_stacks.rst``)
later found a second cause, the supply stacks of the core straps in the
crossbar band, and brought the overflow to 75 tracks, at a drop over the
limit. Runs g1 to g14 were judged by the flow's
own timing, and only g11 (in part) and g15 by the sign-off. Hold at FF
is 0.3 ps under release 1.2's +14.6 ps.
