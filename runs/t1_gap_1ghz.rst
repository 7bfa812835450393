.. ===========================================================================
.. t1_gap_1ghz.rst : release 1.4 layout timed at 1 GHz
.. ===========================================================================

=============================================
Run t1: the release 1.4 layout at 1 GHz
=============================================

Run t1 measures the gap of the 1 GHz grade before any change. The routed
release 1.4 layout of run s30's build (``6_final.odb``, DEF checksum prefix
``4db7272d``) was timed with its hand-off SPEF and the grade's functional
constraints by ``make gap-report`` (``scripts/gap_report.tcl``), once at
SS for setup and once at FF for hold, at 4 threads, in about 10 seconds a
corner. Scan enable is held at 0, as the sign-off holds it in functional
mode.

1 Timer
=======

The layout tool by default adds delay where one signal drives several
inputs of a gate (11.8 ps on one AO332 of the compactor), which the
sign-off's timer does not. The script times each input alone, and the
same session at 900 MHz then gave setup +49.5 ps against the sign-off's
+48.4 ps of run s30, and +32.5 ps of hold at SS against +32.6 ps.
The open timer, on the DEF with the same SPEF, gave +48.4 ps and
+32.6 ps, the sign-off's figures. Register paths of the two timers agree
within 2.3 ps at 1 GHz. Port paths differ by up to 2 ps on inputs (the
budget helper picks another reference register) and by about 34 ps on
output setup, which the layout tool measures from the reference pin's
early clock, so the port groups below are the open timer's where they
differ.

2 Setup at SS
=============

Setup misses at 1,004 of 22,150 endpoints, worst -61.5 ps, total
-13,948.6 ps (open timer: 1,035 endpoints, -61.5 ps, -14,397.3 ps). The
following table gives the failing groups from both timers.

=====================  ========================  ========================
Group                  Layout tool               Open timer
                       (negative, worst,         (negative, worst,
                       total ps)                 total ps)
=====================  ========================  ========================
Macro read             771, -61.5, -10,259.9     801, -61.5, -10,708.1
Installer              49, -48.7, -1,345.7       49, -48.7, -1,346.0
Counters               36, -47.8, -955.7         36, -47.8, -955.4
Predecoder             21, -39.2, -367.9         21, -39.1, -366.3
Clock-gate enable      14, -28.7, -185.5         14, -28.6, -184.9
Compactor              101, -23.1, -777.2        102, -23.1, -777.3
Macro write            10, -22.5, -49.3          10, -22.6, -50.2
L2 input               1, -5.6, -5.6             1, -7.6, -7.6
Tracker                1, -1.7, -1.7             1, -1.5, -1.5
=====================  ========================  ========================

The passing groups keep the following worst slack (open timer where the
two differ): lookup registers +59.3 ps, lookup outputs +127.0 ps, scan
and other inputs +148.1 ps, L2 outputs +221.4 ps, miss input +188.7 ps,
scan outputs +246.7 ps, miss output +318.5 ps, lookup inputs +329.7 ps,
control registers +338.1 ps, divider +647.8 ps, control inputs
+712.0 ps and control outputs +698.4 ps.

The worst path of the macro-read group runs from region buffer 2's
``rdata_out[45]`` to the clock gate of ``u_installer.g_queue[0].g_entry[11]``:

========================================  ============
Stage                                     ps
========================================  ============
Macro clock arrival                       284
Macro clock to output (10% derate)        239.8
19 cells                                  547
Wire delay                                28
Gate clock arrival (early)                129
Gate setup                                66
Slack                                     -61.5
========================================  ============

All 64 queue clock gates fail from region buffer 2 (total -2,623 ps), and
every failing macro read starts at region buffer 2 or 3. The installer's
worst register path is a carry chain (3 full adders and 6 majority cells)
behind ``queue_head[0]`` and a buffer of fanout 33, the predecoder's an
adder chain into ``l2_fill_ready``, and the counters' 25 cells from
``u_installer.candidate_key[19]`` into ``count[370]``. The macro write
path into bank 2, way 2 carries a weak inverter, three rebuffers of
fanout 12 to 19 and about 140 ps of hold buffers before the macro pin.

The release 1.4 worst path, ``l2_req_ready`` into
``u_tracker.order_count[3]``, ends at -5.6 ps (open timer -7.6 ps): its
budget falls from 555 to 500 ps, and a hold buffer of 48.6 ps at SS sits
on it while its hold at FF is +65.2 ps.

3 Hold at FF
============

Hold passes in every group. The worst are the lookup's scan hop from
``u_lookup.r4_target[10]`` to ``r3_target[9]`` (+14.3 ps, as in release
1.4), the control inputs (+14.4 ps, open timer +32.6 ps), the predecoder
(+14.8 ps) and the installer (+15.4 ps). Setup at FF and hold at SS pass
(+232.8 ps and +32.5 ps).

4 Unchecked
===========

The run times functional mode only, at SS and FF, not TT, on the hand-off
SPEF and the kit's libraries rather than the sign-off's own extraction.
It judges no slew, capacitance or fanout. Each endpoint is counted once,
by its worst path, so 3 of the 64 gates fed by region buffer 2 are
counted through region buffer 3.
