.. ===========================================================================
.. release.rst : Menkib-RPF release notes
.. ===========================================================================

========================
Menkib-RPF release notes
========================

1 Release 1.0
=============

Release 1.0 is the first hand-off of ``menkib_rpf``, the region prefill
engine of one core, as one flat ASAP7 block at 900 MHz with sixteen
``fakeram_256x64`` tier macros and four ``fakeregfile_64x64`` region
buffers. Its RTL is the one frozen at commit ``76917ce`` (block
specification, section 10), and its layout is the one that the whole
sign-off runs s3 to s7 judged. The release commit is ``730483b``, whose
build inputs are those of commit ``e088aa8``, and the release is built by
``make signoff`` from a clean clone of either.

1.1 Contents
------------

The release holds the following, each built from the checkout by the
Makefile.

=====================  =======================================================
Item                   Content
=====================  =======================================================
RTL                    13 SystemVerilog modules, with the wrappers of the
                       macros, clock gates and synchronizers
Testbench              self-checking top-level testbench, reference model and
                       eight runs (verification plan)
Constraints            functional and scan-shift modes, the views, and the chip
                       harness of the integration notes
Flow                   synthesis, scan, floorplan, power grid, placement, clock
                       tree, routing, repair and views, as scripts
Documents              specification, interface definition, integration notes,
                       verification plan, design review, model check
Sign-off               configuration, bump points, the locked limits and the
                       recorded figures
=====================  =======================================================

1.2 Views
---------

The hand-off views are made by ``make views`` in ``build/views``, as the
following table gives. The integration notes, section 8, describe them.

=====================  ======================================  =============
View                   File                                    Corner
=====================  ======================================  =============
GDS                    ``menkib_rpf.gds``                      --
LEF abstract           ``menkib_rpf.lef``                      --
Liberty model          ``menkib_rpf_slow.lib``                 SS, 0.63 V,
                                                               100 C
Liberty model          ``menkib_rpf_fast.lib``                 FF
SPEF                   ``menkib_rpf.spef``                     SS, TT, FF
Netlist                ``menkib_rpf.v``                        --
SDC                    ``menkib_rpf.sdc``                      func, shift
Clock report           ``menkib_rpf_clock_slow.rpt``,          SS, FF
                       ``menkib_rpf_clock_fast.rpt``
=====================  ======================================  =============

The Liberty models were timed in a one-level chip harness with the port
budgets as outside delays, and every port group closes there at SS and FF
and agrees with flat timing of the routed block within 6.5 ps, and
within 4 ps at FF (run l1, integration notes, section 4.1). The SPEF is
the sign-off's own extraction of the routed layout.

1.3 Sign-off
------------

The whole sign-off run of the release (run s7) gave the following
verdict::

   SIGNOFF PASS menkib_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same build passed the sign-off again with the release bars, under
which an open item fails (run s8, 29 passed, the record check included).
Every own check passed in the release run: the clock report against the
insertion and skew targets, utilization, hold-buffer share, SLVT share,
the four-state reset check, the scan shift simulation through all 16
chains, and the views at the level above. The main figures are given in
the following table. Setup slack is at SS and hold slack at FF, with
extracted parasitics and 5% OCV.

===============================  ===================  ===================
Figure                           func                 shift
===============================  ===================  ===================
Setup slack, SS                  +37.8 ps             +4,815 ps
Hold slack, FF                   +12.4 ps             +12.4 ps
Total negative slack             0                    0
===============================  ===================  ===================

The die is 244.512 x 152.82 um (37,366 um2), the static drop 1.22% of the
supply on the worst rail, and the power 98.8 mW at the workload, of which
86.8 mW is in the macros. The recorded figures are in ``runs/signoff.csv``.

1.4 Open items
--------------

No sign-off item was open, and ``signoff/pending`` listed none. The
following limits of the release are known, each with its reason.

=====================================  =========================================================
Item                                   Reason
=====================================  =========================================================
Macro timing, power and drop are       The kit's macros have typical-only Liberty and no power
estimates                              model. Their delays carry a 10% derate each way, and
                                       their power is an estimate of the sign-off configuration
Hold margin of 12.4 ps at FF, clk      The closest hold path joins two scan-chain neighbours in
skew 66.2 of 80 ps                     the predecoder's fill register. The skew comes from the
                                       tier macros' clock pins, which sit up to 67 ps before the
                                       latest core flops
Equivalence in functional mode only    The scan chains exist only in the stitched netlist, and
                                       the shift simulation covers them (16 of 16 chains)
Three survivors of a second mutant     Cross-bank write order is left free by the
draw                                   specification, one mutant is equivalent by argument, and
                                       one needs 2^27 stall cycles (verification plan,
                                       section 6)
DRC on 80 of 400 windows, LVS of       The kit's deck and the sign-off command's LVS, which
metal only                             traces the GDS to the cells' pins with the macros as
                                       black boxes
No planned decap, no metal fill        Not asked for by the limits, and the drop is 1.22%
                                       without them. The fill stage did lay 28,263 decap
                                       cells after routing (section 3.4)
Views timed in a one-level harness     No chip top exists. Chip-level OCV and the block's
                                       placement by its LEF at a real top are not exercised
=====================================  =========================================================

2 Release 1.1
=============

Release 1.1 adds the counter clear ``CTRL[4]`` (``COUNT_CLR``, block
specification, section 5) as a functional ECO on the routed layout of
release 1.0 (run e1). It is built from commit ``33ce500`` by ``make
signoff`` from a clean clone that holds the repository's history, which
rebuilds release 1.0 from its release commit ``730483b`` as the ECO's
start, checks it against the checksums of run s7, and applies the ECO.
The commits after ``33ce500`` change only documents, run records and a
self-test target of the ECO's start check, none of which the build of the
layout or the sign-off reads.

2.1 Changes
-----------

The release changes the items of the following table. Everything else is
that of release 1.0.

=====================  =======================================================
Item                   Change
=====================  =======================================================
RTL                    ``count_clear`` from the control registers and the
                       clear of the counters with ``ctl_phase`` (three files,
                       no register added)
Testbench              ``test=clear``, clear cases in ``test=resets``, the
                       expectations of ``test=axi`` for writes with bit 4
                       (verification plan, section 7)
Layout                 566 cells added by ``flow/eco``, none moved or removed,
                       1,100 nets rerouted, clock tree and scan chains as
                       before
Views                  same pins, arcs and clock tree; port timing as the
                       integration notes, section 9, give
Documents              specification and interface definition (``CTRL[4]``),
                       the ECO plan, its review, the integration notes and
                       this section
=====================  =======================================================

2.2 Sign-off
------------

The whole sign-off run of the release (run s12) judged the ECO layout
against the unchanged locked limits, with the frozen table against the
release 1.0 start, and gave the following verdict::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same build passed the sign-off again with the release bars (run s13).
Every own check passed, as in release 1.0. The main figures are given in
the following table beside those of release 1.0. Setup slack is at SS and
hold slack at FF, with extracted parasitics and 5% OCV.

===============================  ===================  ===================
Figure                           Release 1.0          Release 1.1
===============================  ===================  ===================
Setup slack, SS, func            +37.8 ps             +26.4 ps
Setup slack, SS, shift           +4,815 ps            +4,815 ps
Hold slack, FF, func and shift   +12.4 ps             +12.4 ps
Routed cells                     54,933               55,499
Standard-cell area               8,572 um2            8,622 um2
Hold buffers, share of area      7.56%                7.51%
Power at the workload            98.8 mW              98.8 mW
Static drop, worst rail          1.22%                1.22%
===============================  ===================  ===================

The frozen check read 566 cells added, none removed, resized or moved
and 1,100 nets rerouted, with placement, pins, pin order, outline and clock
tree unchanged. The recorded figures are in ``runs/signoff.csv``.

2.3 Open items
--------------

No sign-off item is open, and ``signoff/pending`` lists none. The limits of
release 1.0 (section 1.4) stand, and the following are new.

=====================================  =========================================================
Item                                   Reason
=====================================  =========================================================
Setup margin at SS down to 26.4 ps     The ECO's gate at the D input of each counter register
                                       adds about 21 ps to the counters' paths, and the
                                       ``REQUESTS`` counter's path from ``l2_req_ready`` is
                                       now the block's worst
All-layer ECO                          The base layers of release 1.0 hold no spare cells, so a
                                       further change needs new base layers (integration notes,
                                       section 9)
Start rebuilt, not archived            The ECO's start is rebuilt from the release commit and
                                       checked by checksum. A new tool version that changes the
                                       layout stops the ECO until the start is taken from an
                                       archived database
=====================================  =========================================================

3 Release 1.2
=============

Release 1.2 lays out the RTL of release 1.1 anew, unchanged, with spare
cells and decap in the base layers (block specification, sections 9.4 and
9.5), so that the next change of function can be a metal-only ECO. The
chip's abstract is kept: the LEF equals release 1.1's, and the sign-off's
frozen check keeps the pins, the pin order and the outline of release 1.0,
which ``make signoff`` rebuilds from its release commit ``730483b``.
Release 1.1 (commit ``37809f5``, layout built from ``33ce500``) is still
built by its own Makefile from its commit, which gave its ECO layout again
byte for byte (run r11, ``make views`` in a clean clone of ``37809f5``,
ECO DEF checksum ``cf58f37d``).

Release 1.2 is built from commit ``34bea6d`` by ``make signoff`` from a
clean clone that holds the repository's history (run s16). The release
commit is the last of the commits that follow it, which change only
documents, run records and the reason given in ``signoff/pending``.

3.1 Changes
-----------

The release changes the items of the following table. Everything else is
that of release 1.1.

=====================  =======================================================
Item                   Change
=====================  =======================================================
Layout                 the whole flow from the 1.1 RTL, with 49 spare
                       clusters placed after global placement and decap
                       before detailed routing, and filler cells alone at
                       the fill stage
Repair                 the routed repair aims at 35 ps of setup and 14 ps of
                       hold, and lifts the decap while it runs
ECO stages             general, from the routed layout of the flow, with the
                       edit script and cell patterns given to ``make eco``
                       and a metal-only mode
Testbench              the random run writes ``COUNT_CLR`` and checks every
                       counter read (verification plan, section 8)
Views                  the spare list and the register slack around each
                       cluster
Documents              the spare and decap plan, its review, the
                       integration notes, section 10, and this section
=====================  =======================================================

3.2 Sign-off
------------

The whole sign-off of the release 1.2 layout (run s16, ``make signoff``
with ``--record`` from a clean clone of commit ``34bea6d``) judged it
against the unchanged locked limits and the frozen table against release
1.0, and gave the following verdict, as run s14 had at commit
``e265bd3``::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same build passed the sign-off again with the release bars (run
s17)::

   SIGNOFF PASS menkib_rpf: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed but one figure of the level-above comparison
(section 3.3). The main figures are given in the following table beside
those of releases 1.0 and 1.1. Setup slack is at SS and hold slack at FF,
with extracted parasitics and 5% OCV.

===============================  =============  =============  =============
Figure                           Release 1.0    Release 1.1    Release 1.2
===============================  =============  =============  =============
Setup slack, SS, func            +37.8 ps       +26.4 ps       +46.3 ps
Setup slack, SS, shift           +4,815 ps      +4,815 ps      +4,769 ps
Hold slack, FF, func and shift   +12.4 ps       +12.4 ps       +14.6 ps
Routed cells                     54,933         55,499         58,436
Standard-cell area               8,572 um2      8,622 um2      8,797 um2
Spare and tie cells              --             --             2,548
Decap cells                      28,263         --             19,486
Hold buffers, share of area      7.56%          7.51%          7.70%
Power at the workload            98.8 mW        98.8 mW        98.6 mW
Static drop, worst rail          1.22%          1.22%          1.22%
===============================  =============  =============  =============

The frozen check kept the pins, the pin order and the outline of release
1.0, and read 10,178 cells added, 6,675 removed, 29,762 resized and 48,210
moved, and 63,605 nets rerouted, as a new layout under the same abstract
gives. The recorded figures are in ``runs/signoff.csv``.

3.3 Open items
--------------

One own check is open, and ``signoff/pending`` lists it. The limits of
releases 1.0 and 1.1 stand where the table of section 1.4 gives them,
except that setup at SS is back above release 1.0's margin, and the
following are new.

=====================================  =========================================================
Item                                   Reason
=====================================  =========================================================
Level-above hold into ``miss_*`` at    The Liberty view reads 52.7 ps against 44.2 ps in flat
SS, 8.5 ps over flat timing            timing, over the 7.0 ps that the comparison allows for
                                       the flat constraints' clk driver and the model's lumped
                                       pin capacitance. The path reports put 4.7 and 3.4 ps on
                                       these two effects. At FF the group agrees within 2.1 ps
Spares proved on paper only            No metal-only ECO has been run on the spares, and the
                                       ECO stages have not been run on the 1.2 layout. Closure
                                       is read from the spare map, and large changes need new
                                       base layers (block specification, section 9.4)
Decap unchecked                        The kit gives no capacitance (an estimate is about
                                       70 pF), the decap has no Liberty model, and no check
                                       judges its effect
Global routing overflow                1,163 gcell edges over capacity, which detailed routing
                                       resolves without a violation
Random-run clear checks are bounds     Twelve of the sixteen counters are checked against
                                       bounds after a clear under traffic (verification plan,
                                       section 8.3)
=====================================  =========================================================

3.4 Correction to release 1.0
-----------------------------

The notes of release 1.0 say that its layout holds no decap. The fill
stage of that layout in fact laid 28,263 decap cells of the second
threshold flavour in the free sites after detailed routing, because the
platform appends its decap cells to a plain filler setting of the flow.
The release 1.1 ECO removed them with the fillers and refilled with
fillers only, so release 1.1 holds none. The sign-off of release 1.0 passed
with them in place (DRC on 80 of 400 windows). From release 1.2 the filler
setting is an override, and decap is placed only by the flow's own step,
before routing.

4 Release 1.2.1
===============

Release 1.2.1 is the layout of release 1.2 with timing views that are
never optimistic against it. The Liberty views give every input setup and
hold margins measured against flat timing of the routed block (integration
notes, section 11), and the level-above comparison times the ``clk`` port
alike on both sides. The routed DEF of the build is that of release 1.2
(checksum ``99dca53f``, equal to run s16's), and the LEF equals release
1.2's byte for byte. Release 1.2 is commit ``f994b64`` (build inputs of
``34bea6d``), release 1.1 commit ``37809f5`` (layout built from
``33ce500``) and release 1.0 commit ``730483b`` (build inputs of
``e088aa8``), each still built by its own Makefile from its commit.

Release 1.2.1 is built from commit ``d6b58c3`` by ``make signoff`` from a
clean clone that holds the repository's history (run s18). The release
commit is the last of the commits that follow it, which change only
documents and run records.

4.1 Changes
-----------

The release changes the items of the following table. Everything else is
that of release 1.2.

=====================  =======================================================
Item                   Change
=====================  =======================================================
Liberty views          each input's setup and hold arcs raised by the amount
                       that the raw model reads above flat timing, up to
                       6.0 ps of hold at SS and 3.9 ps at FF, made by
                       ``flow/view_margins.tcl``
Margin tables          new views ``menkib_rpf_slow_margins.tsv`` and
                       ``menkib_rpf_fast_margins.tsv``, one row an input
Level-above check      flat timing without a driving cell on ``clk``, as the
                       harness; 3.0 ps allowed above flat timing (7.0 ps
                       before, 4 ps of it for the ``clk`` cell), 7.0 ps below
Lock                   the limits of the ECO configuration copied in, equal
                       to the block's
Documents              integration notes, section 11, run l2 and this section
=====================  =======================================================

4.2 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``d6b58c3`` rebuilt the layout, the views and release 1.0, passed every
own check, and the whole sign-off gave (run s18)::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same build passed the release bars (run s19)::

   SIGNOFF PASS menkib_rpf: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` ended without a failed own check, in 35 minutes on 15
cores, and ``signoff/pending`` holds no row. The routed DEF has the
checksum of run s16, and the GDS, streamed from it by the same merge,
compares equal with ``strmcmp`` to the working tree's build, differing in
bytes only in the library's time stamps. The level-above comparison passed every one of its 48
figures, at most 0.4 ps above flat timing and 1.7 ps below it. Its
figures before and after are given in run l2
(``runs/l2_view_margins.rst``). Every figure of the sign-off equals run
s16's (section 3.2).

4.3 Open items
--------------

The items of section 3.3 stand, except the level-above figure, which is
closed. The margins are measured with the BUFx4_ASAP7_75t_L driver that
the port budgets assume, so a chip that drives an input harder reads a
part of its margin above flat timing (integration notes, section 11).

The reset test of the release 1.3 testbench saw ``l2_fill_ready`` first
high in cycle *b*\ +3 after a core reset, where the interface definition,
sections 2.2 and 9.1, then gave *b*\ +2, on the RTL of release 1.2 and of
release 1.3 alike. The definition has since been corrected (section 6).

5 Release 1.3, not signed off
=============================

Release 1.3 adds ``CTRL[5]`` ``RETURN_OFF`` (interface definition,
sections 7.3 and 8.6) in new base layers, as an all-layer ECO on the
routed layout of release 1.2 (DEF checksum ``99dca53f``). Its RTL, bench
and model are the tree of release 1.2 with the patches
``eco/release_1_3_rtl.patch``, ``eco/release_1_3_structure.patch`` and
``eco/release_1_3_bench.patch``, which ``make`` applies to a copy, and the
layout is the ECO stage ``flow/eco/return_off_all.tcl`` on the layout that
``make`` builds from the tree. It misses setup at SS by 24.1 ps inside the
block after three attempts (ECO plan, section 9.6), and one planted fault
of its bench is not caught, so it is released from its best routed
database and is not signed off. Both items stand in ``signoff/pending``.

The releases are the following commits. Each earlier release is still
built by its own Makefile from its commit.

=============  =========  ==========================  ===================================
Release        Commit     Build and sign-off inputs   Content
=============  =========  ==========================  ===================================
1.0            730483b    e088aa8                     first layout
1.1            37809f5    33ce500                     COUNT_CLR, ECO on 1.0
1.2            f994b64    34bea6d                     1.1 laid out anew with spares
1.2.1          b0655d2    d6b58c3                     views with measured margins
1.3, metal     de4e0e8    8cf7383                     RETURN_OFF from spares, open
1.3            d00a5ce    3c9b24a                     RETURN_OFF in new base layers
1.3.1          section 7  a496761                     1.3 with flavor swaps, signed off
=============  =========  ==========================  ===================================

5.1 Changes
-----------

The release changes the items of the following table. Everything else is
that of release 1.2.1.

=====================  =======================================================
Item                   Change
=====================  =======================================================
Function               ``CTRL[5]`` ``RETURN_OFF``: returns discarded where
                       ``INSTALL_EN`` 0 discards, counted in ``REC_OFF``
Layout                 189 new cells beside their loads, one spare flip-flop
                       on ``ctl_clk`` taken for the bit, 132 decap cells
                       (23.8 um2, about 0.42 pF) cleared under new cells, 460
                       nets rerouted, no start cell moved or resized
Abstract               LEF equal to release 1.2's byte for byte; pins, pin
                       order, outline and clock tree kept (frozen check)
Views                  Liberty margins measured anew, the spare list without
                       the taken flip-flop, release 1.3 views written by
                       ``make r13-views``
Scan                   the bit joins chain 4, which grows to 639 flip-flops
=====================  =======================================================

5.2 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``3c9b24a`` (run s22, 100 minutes on 15 cores) rebuilt release 1.2 from
the tree, release 1.0 from its commit and both release 1.3 ECOs, and gave
the block SIGNOFF PASS with 29 checks and the figures of run s18, the
metal-only attempt its checks with its own slack check failing as its
row gives, and release 1.3::

   SIGNOFF OPEN menkib_rpf_eco_all (not signed off): 28 passed; open: slack, faults; not applicable: antenna, rebuilt, levels, record

Every own check passed on release 1.3: utilization, the clock report,
hold buffers, SLVT, the four-state reset, the scan shift through all 16
chains and the level-above comparison. The frozen check kept placement,
pins, pin order, outline and clock tree of release 1.2 (189 cells added,
none moved, removed or resized, 460 nets rerouted), and the gate-level
check ran all ten runs of the release 1.3 bench on the routed netlist.
The worst slack of each mode and corner is given in the following table
beside release 1.2.

======  ======  ============  ============  ============  ============
Mode    Corner  Setup, 1.2    Setup, 1.3    Hold, 1.2     Hold, 1.3
======  ======  ============  ============  ============  ============
func    SS      +46.3 ps      -24.1 ps      +34.9 ps      +35.3 ps
func    TT      +206.8 ps     +206.5 ps     +23.5 ps      +23.5 ps
func    FF      +283.7 ps     +283.9 ps     +14.6 ps      +14.6 ps
shift   SS      +4,769 ps     +4,769 ps     +34.9 ps      +35.3 ps
shift   TT      +4,839 ps     +4,839 ps     +23.5 ps      +23.5 ps
shift   FF      +4,879 ps     +4,879 ps     +14.6 ps      +14.6 ps
======  ======  ============  ============  ============  ============

Power is 98.67 mW (98.63 mW in release 1.2) and the drop 1.22%. ``signoff
run --release`` of the release 1.3 configuration on the same build gave
(run s23)::

   SIGNOFF FAIL menkib_rpf_eco_all (not signed off): 29 passed; failed: slack, faults; not applicable: antenna, rebuilt, levels

since the release bars allow no open row; the record check passed
against the figures that run s22 recorded. The commits after
``3c9b24a`` add the check of the start's checksums, which passed on the
build of run s22, make the verdict line name the rows of an open run, and
otherwise change documents and run records. The release commit is the
last of them.

5.3 Open items
--------------

- Setup at SS misses by 24.1 ps (TNS -421 ps) on 48 endpoints, the
  installer's queue clock-gate enables and queue counts, behind the type
  bits of region buffer 2 (run e4). Closing it needs the room check and
  the gate enables re-mapped with the kill in them.
- The planted fault in bit 31 of ``REC_OFF``'s increment is not caught,
  since no port can raise the counter near its wrap. Equivalence proves
  the routed increment equal to the RTL.
- Returns met by a change of the bit during a stretch in which the
  installer holds stay unknown to the bench until a quiet point
  (verification plan, section 9).
- The bench has no dedicated case of ``COUNT_EN`` 0 with a discarded
  return (design review, section 7, R2).
- The items of sections 3.3 and 4.3 stand.

6 Corrections to the documents
==============================

The interface definition, section 2.2, gave ``l2_fill_ready`` high again
from cycle *b*\ +2 after a core reset. It rises in cycle *b*\ +3, because
the record ring's room flag is itself a register that the reset clears,
and the definition (sections 2.2 and 9.1) and the block specification
(section 4.3) give that edge. No layer and no view changes. The release
1.3 testbench pins the first fill after a core reset to edge *b*\ +3, and a
planted fault that raises the ready one cycle early fails it (verification
plan, section 9.3).

In the layouts of releases 1.0 to 1.6, ``miss_ready``, ``l2_req_valid``
and ``l2_fill_ready`` are driven by their registers alone, without the
core reset gate that the interface definition, section 2.2, gives. In
these layouts they fall in cycle *a*\ +2, and a miss, request or line that
completes at edge *a*\ +1 is discarded with the engine's state.

7 Release 1.3.1
===============

Release 1.3.1 is release 1.3 with setup at SS closed by threshold-voltage
swaps in place. Its function, RTL, bench, placement and wiring are those
of release 1.3. On the routed release 1.3 database (DEF checksum
``b40d86a0``, run s22), the stage ``flow/eco/vt_swap.tcl`` swapped 107
cells on the late installer and tracker paths to the next faster flavor
of the same footprint (ECO plan, section 10; run e5). No cell moved, no
cell was added or removed by the stage, and no wire changed. The counter
proof of the verification plan, section 9, now catches the planted fault
at bit 31 of ``REC_OFF``'s increment, which release 1.3 had left open.

7.1 Changes
-----------

The release changes the items of the following table. Everything else is
that of release 1.3.

=====================  =======================================================
Item                   Change
=====================  =======================================================
Layout                 107 cells swapped: 88 LVT to SLVT, 18 RVT to LVT and
                       one RVT to SLVT, 99 of them start cells of release 1.2
                       and 8 new cells of release 1.3; the DEF differs from
                       release 1.3's in those masters alone
Abstract               pins, pin order, outline and clock tree kept (frozen
                       check); the LEF gains whole-block obstructions on the
                       SLVT implant layers, ``SLVTN`` and ``SLVTP``, and is
                       otherwise release 1.2's byte for byte
Views                  Liberty margins measured anew and equal to release
                       1.3's; the minimum period of ``clk`` in the views
                       falls from 1,137.3 ps to 1,066.5 ps at SS and from
                       780.8 ps to 764.8 ps at FF; spare list and clock
                       reports equal to release 1.3's
Power                  leakage 2.865 mW against 2.859 mW, total 98.68 mW
                       against 98.67 mW at the sign-off's power corner
Verification           counter proof of all sixteen counters, run by make and
                       CI; bench case of ``COUNT_EN`` 0 with a discard
=====================  =======================================================

7.2 Sign-off
------------

The worst slack of each mode and corner is given in the following table
beside releases 1.2 (run s16) and 1.3 (run s22), from the sign-off's
slack check on the release 1.3.1 build (run e5).

======  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode    Corner  Setup 1.2   Setup 1.3   Setup       Hold 1.2    Hold 1.3    Hold
                                        1.3.1                               1.3.1
======  ======  ==========  ==========  ==========  ==========  ==========  ==========
func    SS      +46.3 ps    -24.1 ps    +47.9 ps    +34.9 ps    +35.3 ps    +35.3 ps
func    TT      +206.8 ps   +206.5 ps   +206.6 ps   +23.5 ps    +23.5 ps    +23.5 ps
func    FF      +283.7 ps   +283.9 ps   +283.9 ps   +14.6 ps    +14.6 ps    +14.6 ps
shift   SS      +4,769 ps   +4,769 ps   +4,769 ps   +34.9 ps    +35.3 ps    +35.3 ps
shift   TT      +4,839 ps   +4,839 ps   +4,839 ps   +23.5 ps    +23.5 ps    +23.5 ps
shift   FF      +4,879 ps   +4,879 ps   +4,879 ps   +14.6 ps    +14.6 ps    +14.6 ps
======  ======  ==========  ==========  ==========  ==========  ==========  ==========

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``2d095cf`` beside the locked limits (run s24), and again in a clean
clone of commit ``a496761``, which differs from it in the verification
plan alone (run s26), rebuilt release 1.2 from the tree, release 1.0
from its commit and releases 1.3 and 1.3.1 on top. The routed DEF of
release 1.3.1 was the same in both (SHA-256 prefix ``4748b5eb``), as
were the recorded figures, and both ended::

   SIGNOFF PASS menkib_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS menkib_rpf_eco_all: 30 passed; not applicable: antenna, rebuilt, levels, record
   make signoff: OPEN, pending: eco13_return_off_setup_slow

with every own check passing on the block and on release 1.3.1, and the
metal-only attempt's slack check failing as its pending row gives. The
frozen check counted 189 cells added, none moved or removed, 99 start
cells resized and 460 nets rerouted. The gate-level check ran all ten
runs of the release 1.3 bench on the routed netlist, and the faults
check caught all twelve planted faults, the bit-31 fault of ``REC_OFF``'s
increment through the counter proof.

``signoff run signoff/menkib_rpf_eco_all.toml --release`` on the build
of run s26 (run s27) ended::

   SIGNOFF PASS menkib_rpf_eco_all: 31 passed; not applicable: antenna, rebuilt, levels

with the record check passing against the figures that run s26 recorded,
and gave leakage 2.865 mW and total power 98.68 mW at the sign-off's
power corner. The first release run, on the build of run s24 (s25), gave
no verdict, since the machine was replaced while it ran.

The build and sign-off inputs of release 1.3.1 are those of commit
``a496761``. The commits after it change documents and run records
only, and the release commit is the last of them.

7.3 Open items
--------------

- The late paths start at region buffers, whose timing views are typical
  only, so their setup figures are estimates.
- The release 1.3 metal-only attempt stays open (``signoff/pending``).
- Returns met by a change of the bit during a stretch in which the
  installer holds stay unknown to the bench until a quiet point
  (verification plan, section 9).
- The items of sections 3.3 and 4.3 stand.

8 Release 1.4
=============

Release 1.4 folds release 1.3 into the tree and lays it out anew. The
tree's ``rtl/``, ``tb/`` and ``design.json`` are those that make built
from the release 1.2 commit with the patches of ``eco/``, which stay as
the record of release 1.3 (tree check, run by make and CI). The reference
model, the block specification and the interface definition already held
``RETURN_OFF`` and the first fill at edge *b*\ +3: the model since the
release 1.3 bench patch, the specification in sections 4.1, 4.6 and 5,
and the interface definition in sections 7.3 and 8.6 for the bit and
2.2 and 9.1 for the edge (section 6). The bench now keeps every return
that a ``RETURN_OFF`` change meets as a set of permitted outcomes, which
later observations narrow (verification plan, section 9), so no random
seed of 20 ends with a return open. Releases 1.2, 1.3 and 1.3.1 are
built by the files of their build commit ``a496761``, and the rebuilt
release 1.3.1 is that of run s26, byte for byte.

8.1 Layout
----------

The block was laid out by the whole flow from the tree's RTL at 900 MHz,
on LVT and RVT cells alone, with the spares and decap of release 1.2.
The floorplan keeps the outline, the tier and the pins of release 1.2,
and changes three things (release 1.4 floorplan plan, runs g1 to g14):
the tier's M6 straps at the core's 5.4 um pitch, the crossbar band at
14.04 um with the region buffers 5.4 um lower, and at most 40% cell
density in the 4 um beyond each macro's pin-edge halo during global
placement. Global routing ends 296 tracks over capacity, against 1,163
for release 1.2, all around the region buffers, and detailed routing
ends with no violation. The layout is run g15, run g11 with the density
strips removed before decap and fill.

The worst slack of each mode and corner is given in the following table
beside releases 1.2 (run s16) and 1.3.1 (run s26), from the sign-off's
slack check (run s28).

======  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode    Corner  Setup 1.2   Setup       Setup 1.4   Hold 1.2    Hold        Hold 1.4
                            1.3.1                               1.3.1
======  ======  ==========  ==========  ==========  ==========  ==========  ==========
func    SS      +46.3 ps    +47.9 ps    +48.4 ps    +34.9 ps    +35.3 ps    +32.6 ps
func    TT      +206.8 ps   +206.6 ps   +205.6 ps   +23.5 ps    +23.5 ps    +24.0 ps
func    FF      +283.7 ps   +283.9 ps   +288.6 ps   +14.6 ps    +14.6 ps    +14.3 ps
shift   SS      +4,769 ps   +4,769 ps   +4,787 ps   +34.9 ps    +35.3 ps    +32.6 ps
shift   TT      +4,839 ps   +4,839 ps   +4,845 ps   +23.5 ps    +23.5 ps    +24.0 ps
shift   FF      +4,879 ps   +4,879 ps   +4,876 ps   +14.6 ps    +14.6 ps    +14.3 ps
======  ======  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS runs from the ``l2_req_ready`` input into
``u_tracker.order_count[3]``, and the next ones from region buffer 2's
read pins into the installer's queue clock gates (+49.5 ps), the paths
that release 1.3 missed by 24.1 ps. Hold at FF is +14.3 ps, 0.3 ps
under release 1.2's, on the scan hop from ``u_lookup.r4_target[10]`` to
``u_lookup.r3_target[9]``, whose capture clock arrives 24 ps after the
launch clock. The own checks pass: utilization 54.5% at the floorplan
and 58.9% routed, insertion delay 288 to 333 ps at core flops and 295
to 299 ps at control flops with skew of 52.4 and 3.9 ps, hold buffers
7.86% of cell area, no SLVT cell, a clean four-state reset and all 16
scan chains shifting.

8.2 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``9da201b`` (run s30, ``runs/s30_s31_release_1_4.rst``). The block on the
release 1.4 layout gave SIGNOFF PASS with 28 checks, its figures equal to
run s28's (a whole sign-off of the same build at ``ec28d03``) to the last
digit: drop 1.16% on VSS, total power 98.74 mW, leakage 2.917 mW, wire
690,960 um, now recorded in ``runs/signoff.csv``. Its lock check was not
applicable, because no locked limits sat beside the clone. Release 1.3.1, rebuilt from its build
commit and judged with the tree's design and synthesis, passed 30 checks
with the lock compared, equivalence to the tree's RTL and all twelve
planted faults caught, and ``make signoff`` ended ``OPEN, pending:
eco13_return_off_setup_slow``, the metal-only row alone. Every own check
passed on both layouts, and the counter proof on the tree. The whole run
took 3 h 56 min.
``signoff run signoff/menkib_rpf.toml --release`` on that build (run
s31), with the locked limits beside it, gave SIGNOFF PASS with 30 checks,
lock and record included, so release 1.4 is signed off. Its release
commit is the commit that records runs s30 and s31; its layout's build
inputs are those of ``ec28d03``, and ``9da201b`` differs from them in
documents alone. CI (``.ci/run``) passed 10 of 10 steps in a fresh clone
of ``87bb915`` with an empty ``HOME``, in 673 s on a quiet machine.

8.3 Open
--------

Global routing ends 296 tracks over capacity, all around the region
buffers, against the requirement of none; detailed routing ends with no
violation. Runs g16 to g24 (``runs/g16_to_g24_band_stacks.rst``) found
that the via stacks of the core straps take M4 tracks in the crossbar
band's columns. Thinning them and limiting the band's density (run g21)
gave 75 tracks, but a drop of 3.10% on VDD against the 2% limit, and the
M6 demand over the inner region buffers stays, so release 1.4 keeps the
g15 layout. Hold at FF is 0.3 ps under release 1.2's, on the scan hop
named above.

9 Release 1.5, the 1 GHz grade
==============================

Release 1.5 closes the release 1.3 function of the tree at 1 GHz, under
the grade's own locked limits, as a speed grade beside release 1.4, which
stays the 900 MHz hand-off. The RTL, the bench, the ports, the pins, the
pin order and the outline do not change. Both grades read their period
and port budgets from one table, build side by side in their own folders,
and are judged by ``make signoff`` (1 GHz speed-grade plan). Its build
inputs are those of commit ``e20c408``.

9.1 Layout
----------

The gap of release 1.4 at 1 GHz was 1,004 failing endpoints, worst
-61.5 ps, almost all of it in the reads of region buffers 2 and 3 into the
installer (run t1). The grade is laid out by the whole flow from the RTL,
with synthesis and repair at 1,000 ps and the grade's budgets, and a
flavor step after the tree's repair and on the global routes that moves
cells of paths under 30 ps of setup slack one flavor faster, RVT to LVT
first and LVT to SLVT only where a path still needs it. The floorplan
keeps the outline, tier and pins of release 1.4, and changes three things
for routing (runs o1 to o4): the thinned stacks of the crossbar band are
fed by M3 stripes, the region buffers' M6 straps are at 5.4 um, and
region buffers 2 and 3 lie 8.1 um further east. The layout is run h3.

The worst slack of each mode and corner is given in the following table
beside release 1.4 (run s30), from the sign-off's slack check.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup 1.4   Setup 1.5   Hold 1.4    Hold 1.5
======  ======  ==========  ==========  ==========  ==========
func    SS      +48.4 ps    +43.6 ps    +32.6 ps    +38.8 ps
func    TT      +205.6 ps   +188.1 ps   +24.0 ps    +23.3 ps
func    FF      +288.6 ps   +252.8 ps   +14.3 ps    +14.7 ps
shift   SS      +4,787 ps   +4,828 ps   +32.6 ps    +38.8 ps
shift   TT      +4,845 ps   +4,872 ps   +24.0 ps    +23.3 ps
shift   FF      +4,876 ps   +4,897 ps   +14.3 ps    +14.7 ps
======  ======  ==========  ==========  ==========  ==========

The worst setup path at SS runs from ``u_installer.candidate_key[6]``
into ``u_counters.count[381]``. The grade holds 62,056 standard cells,
of which 354 (0.57%) are SLVT, 37.4% LVT and 62.1% RVT, with hold buffers
at 8.15% of cell area. Global routing ends 95 tracks over capacity (M2 5,
M4 12, M6 78), against 598 for the release 1.4 floorplan at 1 GHz (run
h2) and 296 for release 1.4, and detailed routing ends with no violation.

9.2 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``259fd14`` beside the locked limits (run s33,
``runs/s33_s34_release_1_5.rst``). It rebuilt the 900 MHz block to run
s30's DEF and the grade to run h3's, byte for byte, and gave SIGNOFF PASS
for ``signoff/menkib_rpf.toml`` and for ``signoff/menkib_rpf_1ghz.toml``,
29 checks each with the lock compared, every own check passing on both
layouts, and ``make signoff: PASS``, in 1 h 37 min. The grade's figures
are now recorded in ``runs/signoff.csv``: setup +43.6 ps, hold +14.7 ps,
total power 109.77 mW (leakage 2.997 mW, macros 95.75 mW), drop 1.55% on
VSS, wire 713,004 um. ``signoff run signoff/menkib_rpf_1ghz.toml --release`` on that build
(run s34), with the locked limits beside it, gave SIGNOFF PASS with 30
checks, the lock (3 of 3 items) and the record (26 of 26 figures)
included, so release 1.5 is signed off. Its release commit is the commit
that records runs s33 and s34; its layout's build inputs are those of
``e20c408``, and ``259fd14`` differs from them in documents alone.
Releases 1.0 to 1.3.1 and the metal-only attempt are judged by ``make
signoff-releases``, which was not run for this release; they were last
judged in run s30. CI (``.ci/run``) passed 15 of 15 steps in 623 s in a
clean clone of ``456132a`` on a quiet machine, with three lanes side by
side, and in 721 s in one of ``fb0d6cd`` beside other builds.

9.3 Open
--------

Global routing of the grade ends 95 tracks over capacity, against the
requirement of none, after three attempts on the causes that runs g16 to
g24 found. What is left is M6 demand over region buffer 1 and over the
tier's pin edges (``runs/o1_to_o4_overflow_1ghz.rst``). The grade's
releases of earlier function (1.0 to 1.3.1) are not rebuilt by ``make
signoff``; ``make signoff-releases`` judges them, last in run s30.

10 Release 1.6, the area-reduced derivative
===========================================

Release 1.6 is the 900 MHz block of release 1.4 in an outline 13% smaller,
``menkib_rpf_compact``, for a chip that places 128 engines. The RTL, the
bench, the 900 MHz constraints, the ports, their edges and their order do
not change: synthesis of the derivative must give release 1.4's netlist
byte for byte (its SHA-256 is checked in the synthesis step), and the
derivative is laid out from it under its own locked limits, which are
those of the block with the die at most 32,500 um2. Releases 1.4 and 1.5
stay as they were and are built and judged beside it by ``make signoff``.
The derivative's floorplan plan is ``doc/compact.rst`` and its review the
design review, section 10. Its build inputs are those of commit
``385d5bc``, and ``make GRADE=compact`` builds it in ``build/compact``.

10.1 Layout
-----------

The die is 227.664 x 142.29 um (32,394.3 um2, 1.600:1), the core 511 rows
of 4,136 sites (223.344 x 137.97 um, 30,814.8 um2), against 244.512 x
152.82 um (37,366.3 um2) for release 1.4. The starting utilization is
60.1% of the core, and 68.9% routed (own utilization check), with the
standard cells at 49.1% of the core outside the macros (38.0% in release
1.4). The tier of sixteen SRAMs lies in the north-east with 16 um
channels, the four region buffers stand as two facing pairs in the
south-west corner with the L2 request pins under them, and the fill pins
run along the south edge east of them. The derivative's own settings are
``flow/config_compact.mk`` and ``flow/compact/``: the outline, the pin,
macro and tier scripts, M6 straps at 5.4 um over the region buffers, the
band's stacks fed by M3, the macro clock pins 15 ps early in place of
25 ps, and a clock-tree slew aim of 40 ps in place of 50 ps. Seven
floorplan trials chose it (runs c1 to c7,
``runs/c1_to_c7_compact_floorplan.rst``); the layout is run c7.

The worst slack of each mode and corner is given in the following table
beside release 1.4 (run s30), from the sign-off's slack check (run s36).

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup 1.4   Setup 1.6   Hold 1.4    Hold 1.6
======  ======  ==========  ==========  ==========  ==========
func    SS      +48.4 ps    +36.5 ps    +32.6 ps    +35.6 ps
func    TT      +205.6 ps   +217.5 ps   +24.0 ps    +23.3 ps
func    FF      +288.6 ps   +288.1 ps   +14.3 ps    +14.8 ps
shift   SS      +4,787 ps   +4,826 ps   +32.6 ps    +35.6 ps
shift   TT      +4,845 ps   +4,869 ps   +24.0 ps    +23.3 ps
shift   FF      +4,876 ps   +4,890 ps   +14.3 ps    +14.8 ps
======  ======  ==========  ==========  ==========  ==========

The worst setup path at SS runs from region buffer 0's read data into the
clock-gate enable of ``u_installer.g_queue[0].g_entry[8]``. The layout
holds 62,745 standard cells, none SLVT, 33.3% LVT and 66.7% RVT, with
hold buffers at 8.85% of cell area. Global routing ends 285 tracks over
capacity (M2 48, M3 1, M4 133, M6 103), against 296 for release 1.4, and
detailed routing ends with no violation.

10.2 Sign-off
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``385d5bc`` beside the locked limits (run s36,
``runs/s35_to_s37_release_1_6.rst``). It rebuilt the 900 MHz block to run
s30's DEF, the 1 GHz grade to run h3's and the derivative to run c7's,
byte for byte, and gave SIGNOFF PASS for ``signoff/menkib_rpf.toml``,
``signoff/menkib_rpf_1ghz.toml`` and ``signoff/menkib_rpf_compact.toml``,
29 checks each with the lock compared, every own check passing on all
three layouts, and ``make signoff: PASS``, in 1 h 15 min. An earlier run
of the same commit (s35) passed too but lay away from the locked limits,
so its lock checks compared nothing, and it does not stand for the
release. The derivative's figures are now recorded in
``runs/signoff.csv``: setup +36.5 ps, hold +14.8 ps, total power
99.35 mW (leakage 2.947 mW, macros 86.90 mW), drop 1.57% on VSS, wire
732,570 um, die 32,394.3 um2. ``signoff run
signoff/menkib_rpf_compact.toml --release`` on that build (run s37), with
the locked limits beside it, gave SIGNOFF PASS with 30 checks, the lock
(3 of 3 items) and the record (26 of 26 figures) included, so release 1.6
is signed off. Its release commit is the commit that records CI on these
records; its layout's build inputs are those of ``385d5bc``, and the
commits after it change documents and run records alone. CI (``.ci/run``, with an empty HOME) passed 19 of 19 steps in
353 s in a clean clone of ``01ee422``, the commit of these records, on a
quiet machine, with four lanes side by side.

10.3 Open
---------

Global routing of the derivative ends 285 tracks over capacity, against
the requirement of none, after seven floorplan trials; the best, 101
tracks, failed the drop and the skew (``signoff/pending``, row
``compact_global_route_overflow``). Releases 1.0 to 1.3.1 and the
metal-only attempt were not judged for this release; ``make
signoff-releases`` last judged them in run s30.

11 Release 1.7
==============

Release 1.7 gates ``miss_ready``, ``l2_req_valid`` and ``l2_fill_ready``
with the core reset register, so that the three are low from the cycle
after the edge that samples ``rst_n`` low and no miss, request or line
completes at the edge at which the reset acts (interface definition,
sections 2.2 and 9.1; section 6 gives the behaviour of earlier layouts).
The change is in ``rtl/rpf_region_tracker.sv`` and
``rtl/rpf_predecoder.sv``, and the handshake terms inside the block use
the gated outputs. The locked testbench checks the three outputs in every
cycle of every core reset from that cycle on: it failed ``test=resets``
with 7 errors on the RTL of release 1.6, and all ten runs pass on release
1.7's. From that cycle on, the testbench no longer holds a waiting request
to its values, since the request is withdrawn there; random seeds 1 to 20
pass (run b1). The 900 MHz block, the 1 GHz grade and the derivative are laid out
anew from this RTL. Synthesis gives 39,207 cells at 900 MHz (39,421 in
release 1.6) and 39,753 at 1 GHz (39,837).

11.1 Layout
-----------

The block and the grade keep their settings. The derivative takes two of
its own (runs k1 to k6, ``runs/k1_to_k6_release_1_7.rst``): a buffer at
the pin of each scan input, because its views read the longest scan input
net 10.8 ps below flat timing, and clock-tree sink clusters at most 30 um
across, which brought its latest core flop from 355.5 ps to 350.0 ps at
SS. The worst slack of each configuration, from the sign-off's slack
check (run s39), is given in the following table.

=============  ==========  ==========  ==========  ==========
Configuration  Setup SS    Setup FF    Hold SS     Hold FF
=============  ==========  ==========  ==========  ==========
900 MHz        +57.5 ps    +283.9 ps   +40.3 ps    +14.0 ps
1 GHz          +41.2 ps    +234.5 ps   +36.9 ps    +7.1 ps
Derivative     +50.9 ps    +287.1 ps   +36.7 ps    +8.0 ps
=============  ==========  ==========  ==========  ==========

Slack is the worst of the functional and scan-shift modes. The 1 GHz
grade's hold at FF is an input hold in scan shift; in functional mode it
is +15.6 ps. Global routing ends 373, 143 and 188 tracks over capacity
(release 1.6: 296, 95 and 285), and detailed routing with no violation.

11.2 Sign-off
-------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of the build
inputs, first of ``2d28b96`` (run s38) and then of ``4fcf0c1`` (run s39),
beside the locked limits, judged the three configurations
(``runs/s38_to_s40_release_1_7.rst``). In s38 the sign-off runs passed,
but the derivative's latest core flop (355.5 ps at SS) and its views'
``scan_in[12]`` (10.8 ps below flat timing) failed its own checks, which
runs k1 to k6 closed with the derivative's two new settings. s39 gave
SIGNOFF PASS for ``signoff/menkib_rpf.toml``,
``signoff/menkib_rpf_1ghz.toml`` and ``signoff/menkib_rpf_compact.toml``,
29 checks each with the lock compared, every own check passing on all
three layouts, and ``make signoff: PASS``, in 1 h 18 min. Its routed DEFs
equal s38's for the block and the grade and k4's for the derivative. The
new figures are recorded in ``runs/signoff.csv``. ``signoff run --release`` on that build
(run s40), with the locked limits beside it, gave SIGNOFF PASS with 30
checks for each of the three configurations, the lock (3 of 3 items) and
the record (26 of 26 figures) included, so release 1.7 is signed off. Release
1.7's build inputs are those of ``4fcf0c1``. The block's LEF equals
release 1.6's byte for byte. CI (``.ci/run``, with an empty HOME)
passed 18 of 18 steps in 453 s in a clean clone of ``fbb3e6a`` (run b1).

11.3 Open
---------

The derivative's latest core flop meets
the 350 ps insertion limit with no margin, and its global routing ends 188 tracks over capacity
(``signoff/pending``). The block's and the grade's global routing end
over capacity too. Releases 1.0 to 1.3.1 and the metal-only attempt are
judged by ``make signoff-releases`` at commit ``d73e5a4``, which was not
run for this release.
