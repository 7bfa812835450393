.. ===========================================================================
.. e3_return_off.rst : release 1.3 ECO, RETURN_OFF from spare cells
.. ===========================================================================

==================================================
Run e3: RETURN_OFF in metal, three attempts, open
==================================================

The release 1.3 change, ``CTRL[5]`` ``RETURN_OFF``, was built from the
spare cells of the routed release 1.2 layout (DEF checksum ``99dca53f``)
and judged before any detailed routing. It does not close in metal, and it
stands open in ``signoff/pending``. The plan and the attempts are given in
the ECO plan (``doc/eco_1_3.rst``) and its review in the design review,
section 6.

1 Patch and proof
=================

``make eco13-points`` found the release 1.2 nets by function and built
the change from 46 spares in 13 clusters, 6 in the control clusters and
40 among the installer's and two base clusters. The proof printed::

   random: 131072 vectors (random), 12224 endpoints compared, 0 differ
   targeted: 262144 vectors (returns, returns_install_off, returns_room, ctrl_access), 12224 endpoints compared, 0 differ
   unpatched netlist, returns profile: 32768 vectors, 5371 endpoints differ (the comparison sees the change)
   PASS

The equivalence run of ``tools/equiv.mk``, repeated on the patched netlist
against the release 1.3 RTL, gave equivalence. The scan shift simulation of
the patched netlist with the chain file written by ``make eco13-scan``
passed all 16 chains, chain 4 with 639 flip-flops, while the unpatched
netlist under the same chain file failed chain 4 with 135 errors. The
four-state reset check passed on the patched RTL.

2 Edit at global route
======================

``make eco13-edit`` ran the edit stage on the routed database with
``ECO_METAL_ONLY = 1``. It wrote::

   spares joined:     46
   pins connected:    167
   nets created:      46
   nets touched:      128
   tie nets unloaded: 46
   wires removed:     82
   worst slack max -581.5
   worst slack min 12.3

The sign-off's frozen check judged the DEF of the edit stage against the
routed release 1.2 layout (``signoff run signoff/menkib_rpf_eco.toml
--only frozen -D eco_stage=eco_1_edit``), with ``base_layers``, pins,
pin order and outline kept::

   PASS  frozen       4 of 4 items passed, 105 s
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=82

No cell was added, removed, moved or resized, no filler or decap was
touched, and the 82 nets whose wires the edit removed are within the
goal of 256.
Timed on the global routes with the flow's constraints, the patched and
unpatched databases read as in the following table.

==============================================  ===============  ==================
Check, SS unless stated                         Unpatched, ps    Patched, ps
==============================================  ===============  ==================
Worst setup                                     +22.4            -581.5
``u_counters.count[345]`` (``REC_OFF``)         +103.9           -581.5
``u_installer.g_queue[0].g_entry[8]`` gate      +26.3            -112.4
enable
Worst path from the new bit, ``REC_OFF`` aside  --               -31.2
Worst hold, FF                                  +12.3            +12.3
==============================================  ===============  ==================

The count of discarded returns waits for ``group_enqueue``, about 880 ps
after the clock, and ``REC_OFF``'s adder needs its event by about 630 ps.
The lane mask puts two spare gates between the region buffers' read data
and the room check.

3 Attempts
==========

The three attempts of the following table were each proved by the same
simulation and timed by the placement estimate, which reads -13.9 ps on
the unpatched layout.

==============================================  ============  ============  ============
Check, SS                                       Attempt 1     Attempt 2     Attempt 3
==============================================  ============  ============  ============
``REC_OFF``, ``count[345]``                     -543.6 ps     -551.7 ps     +133.5 ps
Installer clock-gate enable, worst              -112.4 ps     -116.8 ps     -116.8 ps
Spares                                          46            48            53
==============================================  ============  ============  ============

Attempt 2 mapped the same function again, with the former root gates
driving their loads, and gained nothing, because the type decode after the
read data limits it. Attempt 3 held the ``REC_OFF`` event in three spare
flip-flops and counted it one cycle later, which closes the count but
changes what a counter read shows in the cycle after an event and loses the
last event when ``COUNT_EN`` falls, which the interface definition does
not allow.

4 Not run
=========

Detailed routing, the views of the ECO layout, DRC, antennas, LVS and the
ECO configuration's other layout checks were not run, since the edit misses
setup by hundreds of picoseconds at global route. The sign-off's logic and
gate-level checks of the edit's netlist were added to ``make signoff``
afterwards and passed in run s20 (``s20_eco13.rst``). The equivalence checker
was not run on the netlists of attempts 2 and 3. The spare list with the
used spares marked and a renewed spare map were not written, since no ECO
layout was kept.
