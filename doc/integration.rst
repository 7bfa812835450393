.. ===========================================================================
.. integration.rst : Menkib-RPF chip integration notes
.. ===========================================================================

=============================
Menkib-RPF integration notes
=============================

1 Block
=======

Menkib-RPF is one flat block, ``menkib_rpf``, in ASAP7 at 900 MHz, placed
beside the fetch unit of each core. It holds about 50,000 standard cells
and twenty SRAM macros in an outline of about 243 x 152 um (width to
height 1.6). The outline is fixed at RTL freeze from the synthesized cell
area (block specification, section 7.3). The fetch unit connects on the
north edge, the L2 on the south edge, and the core's control master and
the scan controller on the west edge. Signals route on M1 to M7, and M8
and M9 carry power only.

2 Clocks
========

The block takes the core clock on one pin, ``clk``, at the centre of the
north edge. The control clock ``ctl_clk`` (450 MHz) is made inside the
block by a clock gate on ``clk`` and is not a pin. Its rising edges fall on
every second rising edge of ``clk``, so every path between the two is
synchronous, and there is no asynchronous clock. ``ctl_phase`` is high in
the core cycle that ends with a ``ctl_clk`` edge. The control master runs
on ``clk`` and must use ``ctl_phase`` to change its AXI outputs and sample
the block's AXI outputs only at ``ctl_clk`` edges.

The core's clock plan gives every unit the same root latency, and the fetch
unit and the L2 interface expect this block's port registers at that
latency. Inside the block the insertion delay is at most 350 ps to the
core flops and macro clock pins and at most 420 ps to the control flops,
with at most 80 ps of skew in each domain, and every port register sits at
the mean arrival of its clock. The chip's tree must therefore reach the
``clk`` pin at the common latency less the block's mean insertion delay to
its core registers, which the clock report view gives for each corner
(section 8). The AXI ports are timed against the mean arrival of
``ctl_clk`` at the control flops, which the same report gives. Measured
from the pin, the control flops sit a few picoseconds before the core
flops' mean (262 against 267 ps at SS), because their tree below the
divider's gate is short.

3 Resets
========

Both resets are synchronous and active low, and each is registered at its
pin before it fans out. ``rst_n`` (core reset, on ``clk``) resets the whole
block, the control domain included. ``axi_aresetn`` (control reset, on
``ctl_clk``) resets only the control port, ``CTRL`` and ``SCRATCH``, while
the engine and its counters keep running. The two may be asserted and
released in any order.

``clk`` must run while ``rst_n`` is low, and ``rst_n`` must be sampled low
at two successive ``clk`` edges at least, so that the control domain sees a
``ctl_clk`` edge in reset. At power-on ``rst_n`` must be held low until
``clk`` runs.
After ``rst_n`` is released the block sweeps its tier for 256 cycles. In
that time lookups are answered on schedule with no hit and ``miss_ready``
is low, and ``miss_ready`` is high no later than 260 cycles after release.
``miss_ready``, ``l2_req_valid`` and ``l2_fill_ready`` are gated with the
block's registered core reset, like the lookup outputs. They fall in the
cycle after ``rst_n`` is first sampled low, and no miss, request or line
completes at the edge that ends that cycle. ``l2_fill_ready`` is first
high in the third cycle after release. The cycle-level timing of both
resets is given in the interface definition, sections 2 and 9.

3.1 L2 across a core reset
--------------------------

The L2 must return or drop every line requested before a core reset within
the 256-cycle sweep that follows it, or be reset with the engine. A fill in
the sweep is taken and dropped, but one that comes later can be taken as a
line of a new region whose request carries the same tag. For the same
reason the L2 must answer each request once. A request still waiting for
``l2_req_ready`` when ``l2_req_valid`` falls in a core reset is withdrawn,
and the L2 must treat it as never made.

3.2 Control master across a core reset
--------------------------------------

A core reset cancels every outstanding AXI transaction, and no response
comes for it. The control master is in the core's reset domain. It must
discard its outstanding transactions on ``rst_n`` and issue them again
after release. The ``ctl_clk`` period that ends one core cycle after
release is one ``clk`` period long, so the master must keep its AXI valid
outputs low until that edge has passed. A master that leaves its own reset
no earlier than the block does so. ``axi_aresetn`` is the control port's
reset, and the master's end of the port must be reset with it.

4 Port budgets
==============

Each budget counts from the mean clock arrival at the block's registers.
The following table gives the delay that the outside may take and the time
left inside the block after the 35 ps setup uncertainty (block
specification, section 7.4). Every input is driven by a BUFx4_ASAP7_75t_L
and every output loaded with 5 fF in the block's analysis, and inputs may
change from the mean clock arrival on.

====================  ====================================  ==================  ==============  =========
Interface             Ports                                 Clock               Outside         Inside
====================  ====================================  ==================  ==============  =========
Fetch lookup          ``lkp_*``                             ``clk``             0 to 390 ps     686 ps
BTB miss              ``miss_*``                            ``clk``             0 to 440 ps     636 ps
L2 request and fill   ``l2_*``                              ``clk``             0 to 555 ps     521 ps
Control port          ``axi_*``                             ``ctl_clk``         0 to 1,000 ps   1,187 ps
Reset, phase, scan    ``rst_n``, ``ctl_phase``, ``scan_*``  ``clk``             0 to 555 ps     521 ps
Every port in shift   all                                   ``clk``, 10,000 ps  0 to 4,000 ps   5,965 ps
====================  ====================================  ==================  ==============  =========

4.1 Timing model
----------------

The Liberty model of each corner holds one arc for every signal pin, all
related to the rising edge at ``clk``. Inputs have setup and hold checks,
outputs a late and an early clock-to-output delay, and ``clk`` has the
insertion delay of the tree as its clock-tree-path arcs. Every arc
includes the block's clock tree and its 5% derate (10% on the macros), so
the chip must apply no derate of its own to the block. The control
registers run on every second ``clk`` edge, which Liberty cannot express,
so the chip declares a clock of those edges on the ``clk`` port as well
and times the AXI ports against that clock alone (constraints of the
harness, below). The following table gives, for the worst port of each
group, the arc that the model holds at a BUFx4_ASAP7_75t_L input slew and
a 5 fF load, and the slack at the level above. Slack is setup at SS and
hold at FF, for inputs and outputs, from run l1 (``runs/l1_level_above.rst``).

=====================  ==========  ========  =============  =============  ==============  ==============  =============  =============
Group                  Clock       Budget    Setup arc,     Hold arc,      Clock to out,   Clock to out,   Setup slack,   Hold slack,
                                   ps        SS, ps         FF, ps         late, SS, ps    early, FF, ps   in / out, ps   in / out, ps
=====================  ==========  ========  =============  =============  ==============  ==============  =============  =============
``lkp_*``              ``clk``     390       11.1           112.2          753.8           216.7           427 / 162      28.9 / 36.8
``miss_*``             ``clk``     440       -102.7         112.5          504.2           240.9           259 / 362      28.5 / 61.0
``l2_*``               ``clk``     555       -202.0         117.6          545.4           223.6           40.3 / 206     23.2 / 43.7
``axi_*``              control     1,000     -147.2         125.1          585.4           208.7           771 / 827      10.8 / 34.9
``ctl_phase``          ``clk``     555       --             --             563.5           257.3           -- / 187       -- / 77.4
``rst_n``              ``clk``     555       50.4           108.3          --              --              290 / --       37.8 / --
``scan_*``             ``clk``     555       31.9           116.1          576.0           212.2           278 / 175      28.5 / 32.3
=====================  ==========  ========  =============  =============  ==============  ==============  =============  =============

Every group closes with positive slack at the level above when the chip
keeps the budget. Every figure lies within 6.5 ps of flat timing of the
routed block on the same paths, and within 4 ps at FF, with the harness
on the optimistic side. From release 1.2.1 the views carry that
difference as input margins (section 11), and the chip needs no margin of
its own. Flat timing gives the outputs 5 to 36 ps more, because it
credits the clock path that a port register shares with the block's
reference register, which no chip register shares, and the sign-off
command's own output figures read 5 to 33 ps more than flat timing, and
38 to 40 ps more than the views (run l1). The
smallest margins
fall on the same ports in flat timing (``l2_req_ready`` into the tracker
at SS, ``axi_bready`` at FF).

The harness is ``constraints/menkib_rpf.harness.sdc``, run by ``make
level-above`` (section 8). Its constraints, in the order a chip applies
them, are these:

1. ``clk`` reaches the block's pin at the common latency less the mean of
   the early and late insertion delay to the core flops.
2. A chip register on either side of a port is a virtual clock at the
   block's own mean early and late arrival, ``clk`` for every port but
   ``axi_*`` and a clock of period 2,222 ps for ``axi_*``.
3. A second clock of period 2,222 ps, rising with ``clk``, is declared on
   the ``clk`` port with ``-add``, and the control clocks and the core
   clocks are kept apart by false paths.
4. Inputs are driven by BUFx4_ASAP7_75t_L and outputs loaded with 5 fF,
   and the port budgets are set as input and output delays, with 0 as the
   minimum.

5 Pins
======

The pins lie on three edges as the following table gives.

======  ========================================  ======  ====================================================
Edge    Pins                                      Count   Placement
======  ========================================  ======  ====================================================
north   ``clk``, ``rst_n``, ``lkp_*``,            154     Clock and reset at the centre, lookup pins over the
        ``miss_*``                                        bank slices in the east, miss pins over the west
                                                          strip
south   ``l2_req_*``, ``l2_fill_*``               568     Fill data in slot order under the slot decoders,
                                                          request pins at the west end, about 0.43 um apart
west    ``axi_*``, ``ctl_phase``, ``scan_*``      141     Control port and scan
======  ========================================  ======  ====================================================

6 Power
=======

The supply pins VDD and VSS are on M9. Inside the block the grid has M1
and M2 rails, M5 and M6 straps (M5 over the macros meets their M4 supply
pins), M7 straps, and M8 and M9 straps that carry power only. The M5 to M7
straps are denser over the tier in the north-east, where the macro power
is twice the core's average.

The block's static IR drop is limited to 2% per rail, 12.6 mV at 0.63 V,
with the macros at 72 mW or more. It is analysed with the supply fed at
bump sites the size of their landing pads, on an array of at most 40 um
pitch per rail over the whole block (block specification, section 7.6).
The chip must land its supply on the block's M9 at that pitch or finer.
Over the tier each site carries about 10 mA.

The 2% is the block's share of the chip's drop, counted from those sites
to every cell and macro pin. Any drop above the sites, in the bumps, the
package or a chip grid between them and the block, adds to it and must
come out of the chip's own share.

7 Scan
======

Every flop is a scan flop, stitched after global placement into 16 chains
by location, from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop
has only an inverted output, so each flop passes the complement of its
value to the next. The first and last flop of every chain are core flops
clocked near the mean, so the scan ports keep the port-register timing.

Scan shift runs ``clk`` at 100 MHz with ``scan_en`` at 1, which opens every
clock gate, the divider's included, so every flop shifts at every ``clk``
edge. Every port then has a budget of 4,000 ps. In functional mode
``scan_en`` must be 0. The RTL ties ``scan_out`` low, so only the stitched
netlist carries the chains.

8 Hand-off views
================

The block is handed off with the views of the following table, which the
Makefile builds from a clean checkout. Each timing view and each clock
report is made in a session of its own corner. Timing into and out of the
macros rests on their typical-only Liberty with a 10% derate, so every
figure that depends on it is an estimate. The kit's macros have abstracts
but no layout, so the GDS holds them as empty cells for the chip to fill.

=============  ======================================  ============  =================
View           File in ``build/views``                 Corner        Made by
=============  ======================================  ============  =================
GDS            ``menkib_rpf.gds``                      --            ``make views``
LEF            ``menkib_rpf.lef``                      --            ``make views``
Liberty        ``menkib_rpf_slow.lib``                 SS            ``make views``
Liberty        ``menkib_rpf_fast.lib``                 FF            ``make views``
SPEF           ``menkib_rpf.spef``                     SS, TT, FF    ``make views``
Netlist        ``menkib_rpf.v``                        --            ``make views``
SDC            ``menkib_rpf.sdc``                      --            ``make views``
Clock report   ``menkib_rpf_clock_slow.rpt``           SS            ``make views``
Clock report   ``menkib_rpf_clock_fast.rpt``           FF            ``make views``
Spare list     ``menkib_rpf_spares.tsv``               --            ``make views``
Spare map      ``menkib_rpf_spare_slack_SS.tsv``       SS            ``make views``
Spare map      ``menkib_rpf_spare_slack_FF.tsv``       FF            ``make views``
Input margins  ``menkib_rpf_slow_margins.tsv``         SS            ``make views``
Input margins  ``menkib_rpf_fast_margins.tsv``         FF            ``make views``
=============  ======================================  ============  =================

The LEF holds the pins in the port order of the interface definition,
section 1.2, and the supply pins on M9. The netlist is the routed one, with
the scan chains stitched, and the SDC holds the functional and scan-shift
constraints. The SPEF is extracted from the routed DEF with the kit's one
set of extraction rules and via resistance, as the sign-off extracts it,
so it serves every corner and equals the sign-off's parasitics. The clock reports give the insertion delay (minimum, mean, maximum
and early mean) and skew of the core flops, each bank of tier macros, the
region buffers and the control flops, timed from the ``clk`` pin without a
driving cell, as the Liberty views are.

``make level-above`` reads the Liberty views, the LEF and the clock reports
into the harness of section 4.1 and compares every port group with flat
timing of the routed block, at SS and FF.

9 Release 1.1
=============

Release 1.1 adds the counter clear ``CTRL[4]`` (``COUNT_CLR``, interface
definition, sections 7.3 and 7.4) as a functional ECO on the routed layout
of release 1.0. No start cell moved and no flop was added, so the die, the
rows, the clock tree and the scan chains are those of release 1.0. The
following table gives what the change means at each view.

=============  =================================================================
View           Change from release 1.0
=============  =================================================================
Ports and      None. The LEF is equal to release 1.0's apart from its header,
LEF            and the sign-off's frozen pins and pin order items pass
Liberty        The same arcs. Port timing moves by the few picoseconds that
               the rerouted nets give (section 9.1)
Clock report   The tree is unchanged. Insertion delays move by 0.1 ps at most,
               from the extraction of the rerouted nets beside the tree
Netlist, GDS,  566 cells more: a decode of the clear beside the control
SPEF           registers, a buffer on each of the 19 registers that it reads,
               and an AND gate at the D input of each of the 512 counter
               registers, with one buffer for each patch of at most 24 of
               them
SDC            None
=============  =================================================================

The ECO touches every layer, because it adds cells. The base layers of
release 1.0 hold no spare cells, so a change of function after the masks
of the base layers are made needs spares placed, tied off and left
unconnected in the rows before routing, of the kinds that the changes are
likely to need (two- and three-input gates, inverters, buffers and a few
scan flops on the clock tree), and then changes only metal and vias from
M1 up. This layout has none, so a later change is again an all-layer ECO
unless a new implementation adds them, as release 1.2 does (section 10).

9.1 Timing at the level above
-----------------------------

The port-group slack through the 1.1 views in the chip harness is given in
the following table beside that of release 1.0, setup at SS and hold at FF
(runs l1 and s12, ``make level-above``). Every group still agrees with flat
timing of the routed block as in section 4.1.

=============  ===================  ===================  ===================  ===================
Group          Setup in, ps         Setup out, ps        Hold in, ps          Hold out, ps
               1.0 / 1.1            1.0 / 1.1            1.0 / 1.1            1.0 / 1.1
=============  ===================  ===================  ===================  ===================
``lkp_*``      426.6 / 426.6        162.1 / 162.1        28.9 / 28.9          36.8 / 36.8
``miss_*``     259.0 / 259.0        361.7 / 361.4        28.5 / 28.5          61.0 / 61.1
``l2_*``       40.3 / 29.6          205.5 / 204.6        23.2 / 23.2          43.7 / 43.7
``axi_*``      770.5 / 769.7        827.2 / 820.3        10.8 / 10.7          34.9 / 35.0
``ctl_phase``  --                   187.4 / 193.6        --                   77.4 / 74.6
``rst_n``      290.3 / 290.3        --                   37.8 / 37.8          --
``scan_*``     278.4 / 277.8        174.9 / 174.9        28.5 / 28.5          32.3 / 32.4
=============  ===================  ===================  ===================  ===================

Three groups moved by more than 1 ps. The ``l2_*`` inputs lost 10.7 ps,
because ``l2_req_ready`` reaches the ``REQUESTS`` counter, whose D input
now has the ECO's gate. The AXI outputs lost 6.9 ps and ``ctl_phase``
gained 6.2 ps of setup and lost 2.8 ps of hold, from the buffers on the
control and divider registers and the wires rerouted beside them. Without
those buffers the AXI outputs had lost 54 ps (run s10). The chip needs no
change for any of them, and the Liberty views hold the same arcs as in
release 1.0.

10 Release 1.2
==============

Release 1.2 is a new layout of the release 1.1 RTL, with spare cells and
decap in the base layers (block specification, sections 9.4 and 9.5), so
that a later change of function can be made in metal alone. The abstract
that the chip integrates is kept, and the sign-off's frozen check compares
the pins, the pin order and the outline with release 1.0. The following
table gives what the release means at each view.

=============  =================================================================
View           Change from release 1.1
=============  =================================================================
Ports and      None. The LEF is equal to release 1.1's byte for byte,
LEF            obstructions included
Liberty        The same pins and arcs (865 pins, 1,658 timing groups in each
               corner). Port timing moves as section 10.1 gives
Clock report   A new tree. The insertion delays and skews are given below
Netlist, GDS,  A new placement and routing. 49 spare clusters of 26 cells with
SPEF           1,274 tie cells, and 19,486 decap cells
SDC            None
Spare list     New: ``menkib_rpf_spares.tsv``, every spare with its cell,
               cluster, group, place, tie net and clock net, and
               ``menkib_rpf_spare_slack_SS.tsv`` and ``_FF.tsv``, the worst
               register slack around each cluster
=============  =================================================================

The clock report views of the two releases at SS are compared in the
following table (``make views``, release 1.1 rebuilt from its release
commit).

=====================  ======================  ======================
Group                  Release 1.1, ps         Release 1.2, ps
                       mean / skew             mean / skew
=====================  ======================  ======================
Core flops             268.8 / 40.4            267.5 / 37.0
Control flops          263.2 / 3.7             256.7 / 4.0
Region buffers         247.8 / 4.2             241.6 / 7.3
Bank 0                 228.1 / 4.9             228.9 / 0.7
Bank 1                 242.0 / 19.1            240.5 / 13.3
Bank 2                 245.0 / 17.4            237.4 / 19.2
Bank 3                 234.7 / 3.8             234.6 / 3.6
``clk`` domain         -- / 66.2               -- / 58.9
``ctl_clk`` domain     -- / 3.7                -- / 4.0
=====================  ======================  ======================

The spare flip-flops are sinks of the tree, 92 of ``clk`` among the core
flops and 6 of ``ctl_clk`` among the control flops. The spare cells
take 0.23 mW at TT with the analysis tool's default activity, nearly all
of it in the clock pins of the spare flip-flops, and 1.4 uW of leakage.
The decap cells have no Liberty model, so their leakage is in no power
figure of the block. Its gate leakage is the one cost of the decap that
the chip's power budget must allow for.

10.1 Timing at the level above
------------------------------

The port-group slack through the views in the chip harness is given in
the following table for releases 1.1 and 1.2, setup at SS and hold at FF
(``make level-above``, run s14 for 1.2). Every figure of release 1.2 agrees
with flat timing within the check's 7.0 ps but one: the hold into the
``miss_*`` inputs at SS, which the views read 8.5 ps above flat (52.7
against 44.2 ps). Release 1.2.1 closes it with margins in the views
(section 11).

=============  ===================  ===================  ===================  ===================
Group          Setup in, ps         Setup out, ps        Hold in, ps          Hold out, ps
               1.1 / 1.2            1.1 / 1.2            1.1 / 1.2            1.1 / 1.2
=============  ===================  ===================  ===================  ===================
``lkp_*``      426.6 / 450.5        162.1 / 182.0        28.9 / 29.6          36.8 / 29.7
``miss_*``     259.0 / 239.5        361.4 / 387.7        28.5 / 23.9          61.1 / 51.4
``l2_*``       29.6 / 67.6          204.6 / 202.3        23.2 / 21.9          43.7 / 47.9
``axi_*``      769.7 / 800.7        820.3 / 818.1        10.7 / 15.2          35.0 / 36.4
``ctl_phase``  --                   193.6 / 257.2        --                   74.6 / 60.0
``rst_n``      290.3 / 249.2        --                   37.8 / 45.4          --
``scan_*``     277.8 / 266.1        174.9 / 243.1        28.5 / 27.7          32.4 / 33.9
=============  ===================  ===================  ===================  ===================

The chip needs no change for any of these. The ``l2_*`` inputs regain the
margin that the release 1.1 ECO took, because the counter clear is now
synthesized into the counters' logic.

11 Release 1.2.1
================

Release 1.2.1 is the release 1.2 layout with new timing views. The GDS,
LEF, netlist, SPEF, SDC and clock reports are those of release 1.2 (routed
DEF checksum ``99dca53f``, LEF equal to the byte). Only the Liberty views
change.

The model gives each input its routed net as one lumped capacitance. A
chip driver into that capacitance is slower than into the real RC net, and
the model's hold arc follows from the slower slew, so the views read hold
at the inputs up to 6.0 ps above flat timing of the routed block at SS and
3.9 ps at FF. Each input's setup and hold arcs are now raised by the
difference that the harness of section 4.1 measures against flat timing,
port by port and corner by corner, with the BUFx4_ASAP7_75t_L driver that
the port budgets assume. No arc is lowered. The margins are listed for
every input in ``menkib_rpf_slow_margins.tsv`` and
``menkib_rpf_fast_margins.tsv``, and are largest on the inputs whose
routed net to the first cell is longest. The following table gives the
largest margin of each group (run l2).

=============  ========  ==============  ==============  ==============  ==============
Group          Inputs    Hold, SS, ps    Setup, SS, ps   Hold, FF, ps    Setup, FF, ps
=============  ========  ==============  ==============  ==============  ==============
``lkp_*``      49        3.3             0.5             2.2             0.0
``miss_*``     49        6.0             0.4             3.5             0.0
``l2_*``       519       1.6             0.5             0.6             0.0
``axi_*``      66        1.1             0.0             0.7             0.1
``rst_n``      1         1.5             0.0             0.3             0.0
``scan_*``     17        5.5             0.1             3.9             0.0
=============  ========  ==============  ==============  ==============  ==============

A chip driver weaker than BUFx4 sees less resistive shielding, so the
views are then more pessimistic than flat timing. A stronger driver can
read up to a part of the margin above it, which the chip can check with
the margin tables.

The port-group slack through the release 1.2.1 views in the chip harness
is given in the following table, setup at SS and hold at FF, beside flat
timing of the routed block without the common-path credit (``make
level-above``, run l2). The views lie at most 0.4 ps above and 1.7 ps
below flat timing at either corner.

=============  ===================  ===================  ===================  ===================
Group          Setup in, ps         Setup out, ps        Hold in, ps          Hold out, ps
               views / flat         views / flat         views / flat         views / flat
=============  ===================  ===================  ===================  ===================
``lkp_*``      450.5 / 450.7        182.0 / 182.2        29.6 / 29.8          29.7 / 30.2
``miss_*``     239.5 / 239.6        387.7 / 387.6        22.8 / 22.8          51.4 / 52.0
``l2_*``       67.2 / 67.2          202.3 / 202.5        21.9 / 22.0          47.9 / 48.4
``axi_*``      800.7 / 800.8        818.1 / 818.5        15.2 / 16.7          36.4 / 36.4
``ctl_phase``  --                   257.2 / 257.1        --                   60.0 / 60.5
``rst_n``      249.2 / 249.2        --                   45.1 / 45.1          --
``scan_*``     266.1 / 266.5        243.1 / 242.9        26.7 / 26.7          33.9 / 34.5
=============  ===================  ===================  ===================  ===================

Flat timing here leaves the ``clk`` port without the driving cell of the
block's own constraints, as the harness does, because the chip's tree
drives that pin. With the cell, its derates moved the block's early and
late clock arrivals about 3 ps apart, which no view can show.

12 Release 1.3
==============

Release 1.3 changes one register field for the chip, ``CTRL[5]``
``RETURN_OFF``, read and write, reset 0 (interface definition, sections
7.3 and 8.6). Software that never writes the bit sees the behaviour of
release 1.2. The change is built in new base layers as an all-layer ECO
on the routed layout of release 1.2: 189 cells are added beside their
loads, one spare flip-flop on ``ctl_clk`` holds the bit, 132 decap cells
(23.8 um2, about 0.42 pF) make room for new cells, and no other cell
moves (ECO plan, section 9; run e4). It is not signed off: it misses
setup at SS by 24.1 ps inside the block, on the installer's queue clock
gates (release notes, section 5).

``make r13-views`` writes the hand-off views of release 1.3 into
``build/release_1_3/views``: GDS, LEF, Liberty at SS and FF with measured
input margins, netlist, SPEF, SDC, the clock report of each corner, the
spare list and the spare maps. The pins, the abstract and its
obstructions do not change. The LEF of release 1.3 equals release 1.2's
byte for byte, and the clock tree, the
outline and the pin order are those of release 1.2 (frozen check, run
s22). The following table gives what a chip reads from the views of
release 1.3 beside release 1.2.1.

==========================  =====================  =====================
View                        Release 1.2.1          Release 1.3
==========================  =====================  =====================
LEF                         --                     equal, byte for byte
Liberty, SS and FF          measured margins       measured anew: 663 inputs
                                                   raised at SS (up to 5.7
                                                   ps of hold), 93 at FF
                                                   (up to 3.7 ps)
Clock report of the views   --                     within 0.3 ps of release
                                                   1.2 in every group
Spare list                  1,274 spares           1,273 (the bit's
                                                   flip-flop taken)
==========================  =====================  =====================

The views of release 1.3 were timed in the chip harness beside flat
timing of the routed block, as release 1.2.1 measures them (``make
r13-level-above``). All 48 figures pass, and the worst figure of each
port group is given in the following table as view / flat slack in ps at
each corner, beside release 1.2.1 (run l2). The change lies behind
registers on both sides, so no port path moved by more than 0.1 ps.

==========  =======  =======================  =======================
Group       Check    Release 1.2.1            Release 1.3
==========  =======  =======================  =======================
lkp         setup    182.0 / 182.2, SS        182.0 / 182.2, SS
lkp         hold     29.6 / 29.8, FF          29.6 / 29.8, FF
miss        setup    239.5 / 239.6, SS        239.5 / 239.6, SS
miss        hold     22.8 / 22.8, FF          22.8 / 22.8, FF
l2          setup    67.2 / 67.2, SS          67.2 / 67.2, SS
l2          hold     21.9 / 22.0, FF          21.9 / 22.0, FF
axi         setup    800.7 / 800.8, SS        800.7 / 800.8, SS
axi         hold     15.2 / 16.7, FF          15.2 / 16.7, FF
ctl_phase   setup    257.2 / 257.1, SS        257.2 / 257.1, SS
ctl_phase   hold     60.0 / 60.5, FF          60.0 / 60.5, FF
rst_n       setup    249.2 / 249.2, SS        249.2 / 249.2, SS
rst_n       hold     45.1 / 45.1, FF          45.1 / 45.1, FF
scan        setup    243.1 / 242.9, SS        243.1 / 242.9, SS
scan        hold     26.7 / 26.7, FF          26.7 / 26.7, FF
==========  =======  =======================  =======================

Inside the block, release 1.3 misses setup at SS on 48 endpoints of the
installer, by 24.1 ps at worst, and holds +14.6 ps at FF as release 1.2
does. A chip that takes release 1.3 takes a block that is not signed off
at 900 MHz at the slow corner. Release 1.2.1 stays the signed-off
hand-off.

13 Release 1.3.1
================

Release 1.3.1 is release 1.3 with 107 cells of the block's late installer
and tracker paths swapped to a faster threshold-voltage flavor of the same
footprint (ECO plan, section 10; run e5). Nothing changes at the block's
boundary: the pins, the pin order, the outline, the clock tree and every
wire are those of release 1.3, and the function is that of release 1.3
(section 12). Inside the block, setup at SS is now +47.9 ps and hold at
FF +14.6 ps, so release 1.3.1 is the hand-off that carries ``RETURN_OFF``
at 900 MHz.

``make r131-views`` writes the views into ``build/release_1_3_1/views``.
The following table gives what a chip reads from them beside release 1.3.

==========================  =====================  ==========================
View                        Release 1.3            Release 1.3.1
==========================  =====================  ==========================
LEF                         release 1.2's          release 1.2's, with
                                                   whole-block obstructions
                                                   added on ``SLVTN`` and
                                                   ``SLVTP``
Liberty, SS and FF          measured margins       margins equal to 1.3's;
                                                   minimum period of ``clk``
                                                   1,066.5 ps at SS (was
                                                   1,137.3) and 764.8 ps at
                                                   FF (was 780.8)
Clock report of the views   --                     equal to release 1.3's
Spare list                  1,273 spares           equal to release 1.3's
==========================  =====================  ==========================

The implant obstructions are written by the abstract writer for every
layer that the block's cells occupy. They add nothing for the chip's
placement or routing, since the block's area is obstructed on every
metal and implant layer already, but a flow that compares the abstract
byte for byte with release 1.2's will see the two layers.

The swaps add 6.0 uW of leakage at the sign-off's power corner (2.865 mW
against 2.859 mW) and 0.01 mW in all (98.68 mW against 98.67 mW). The
drop stays 1.22%. SLVT cells are 0.15% of the block's standard cells,
against the specification's limit of 35%.

The views were timed in the chip harness beside flat timing of the routed
block (``make r131-level-above``). All 48 figures pass and every one
equals release 1.3's to the last digit, so the table of section 12 holds
for release 1.3.1 as it stands. The swaps lie on paths between registers of
the block, which no port path crosses.

14 Release 1.4
==============

Release 1.4 is the release 1.3 function laid out anew from the tree's
RTL at 900 MHz, with no ECO and no SLVT cell. For the chip, the register
map, the ports and their timing budgets are those of release 1.3.1
(section 12). The abstract is release 1.2's: the LEF of release 1.4
equals it byte for byte, with no implant obstruction, since no SLVT cell
is placed. The frozen check of the sign-off compares the routed layout
with the routed release 1.2 layout and finds the pins, the pin order and
the outline unchanged. The clock tree is built anew, so the clock
reports change.

``make views`` writes the views into ``build/views``. The following table
gives what a chip reads from them beside release 1.3.1.

==========================  ======================  ==========================
View                        Release 1.3.1           Release 1.4
==========================  ======================  ==========================
LEF                         release 1.2's, with     release 1.2's, byte for
                            ``SLVTN`` and           byte
                            ``SLVTP`` obstructions
Liberty, SS and FF          margins of release      margins measured anew;
                            1.3                     minimum period of ``clk``
                                                    1,068.2 ps at SS and
                                                    733.6 ps at FF
Clock report of the views   release 1.3's           core flops 257.0 to
                                                    301.7 ps at SS, control
                                                    flops 263.4 to 267.3 ps
Spare list                  1,273 spares            renewed, 1,430 spares
==========================  ======================  ==========================

At the sign-off's power corner the block leaks 2.917 mW (release 1.3.1:
2.865 mW) and draws 98.74 mW in all (98.68 mW), and the worst drop is
1.16% on VSS (1.22%), all from run s28, which run s30 repeated to the
last digit.

The views were timed in the chip harness beside flat timing of the routed
block (``make level-above``), and all 48 figures pass. The worst port
group at SS is the L2 inputs, at +52.1 ps of setup (release 1.3.1:
+67.2 ps), and at FF the control inputs, at +13.6 ps of hold through the
views against +15.3 ps flat. The views read at most 0.3 ps above flat
timing.

The release 1.3.1 views were found to carry input margins measured with
flat timing that read release 1.2's parasitics for the release 1.3.1
netlist, because the level-above script took its parasitics from the
block's own views folder. Timed again with release 1.3.1's own
parasitics, the margins move by at most 1.4 ps at SS and 0.7 ps at FF,
and all 48 figures still pass, at most 1.3 ps above flat timing. The
shipped release 1.3.1 views are kept as built, and release 1.4's margins
are measured on its own parasitics.

15 Release 1.5, the 1 GHz grade
===============================

Release 1.5 is the block of release 1.4 closed at 1 GHz for the chip's
next speed grade. The function, the register map, the ports, the pins, the
pin order and the outline are those of release 1.4, so the block takes
the same slot. The control clock runs at 500 MHz from the same divider.
Each port budget keeps its share of the period, as the following table
gives beside section 4.

====================  ====================================  ==================  ==============  =========
Interface             Ports                                 Clock               Outside         Inside
====================  ====================================  ==================  ==============  =========
Fetch lookup          ``lkp_*``                             ``clk``, 1,000 ps   0 to 351 ps     614 ps
BTB miss              ``miss_*``                            ``clk``, 1,000 ps   0 to 396 ps     569 ps
L2 request and fill   ``l2_*``                              ``clk``, 1,000 ps   0 to 500 ps     465 ps
Control port          ``axi_*``                             ``ctl_clk``,        0 to 900 ps     1,065 ps
                                                            2,000 ps
Reset, phase, scan    ``rst_n``, ``ctl_phase``, ``scan_*``  ``clk``, 1,000 ps   0 to 500 ps     465 ps
Every port in shift   all                                   ``clk``, 10,000 ps  0 to 4,000 ps   5,965 ps
====================  ====================================  ==================  ==============  =========

The chip takes the grade's own views, which ``make GRADE=1ghz views``
writes into ``build/grade_1ghz/views``. The LEF has the pins, pin order
and outline of release 1.4 (the sign-off's frozen check) and adds
``SLVTN`` and ``SLVTP`` obstructions over the whole block, as release
1.3.1's did, because 354 cells are SLVT. The following table gives what
else a chip reads from the views beside release 1.4, from run h3, whose
layout run s33 rebuilt byte for byte.

==========================  ==========================  ==========================
View                        Release 1.4                 Release 1.5, 1 GHz
==========================  ==========================  ==========================
LEF                         release 1.2's, byte for     release 1.4's with
                            byte                        ``SLVTN`` and ``SLVTP``
                                                        obstructions
Liberty, SS and FF          minimum period of ``clk``   956.9 ps at SS and
                            1,068.2 ps at SS and        682.0 ps at FF, margins
                            733.6 ps at FF              measured at the grade's
                                                        budgets
Clock report of the views   core flops 257.0 to         core flops 243.2 to
                            301.7 ps at SS, control     289.5 ps at SS, control
                            flops 263.4 to 267.3 ps     flops 249.6 to 265.5 ps
Spare list                  1,430 spares                1,456 spares in 56
                                                        clusters
==========================  ==========================  ==========================

The harness of section 4.1 applies unchanged with the grade's period and
budgets (``constraints/menkib_rpf_1ghz.harness.sdc``). All 48 figures of
the level-above table pass: the worst port group at SS is the L2 inputs,
at +70.8 ps of setup (release 1.4: +52.1 ps), and at FF the control
inputs, at +16.1 ps of hold (+13.6 ps). The views read at most 1.8 ps
above flat timing.

The grade draws more power than release 1.4, because its clock is 11%
faster, and leaks a little more, because of its SLVT cells. At the
sign-off's power corner it leaks 2.997 mW (release 1.4: 2.917 mW) and
draws 109.77 mW in all (98.74 mW), of which 95.75 mW is in the macros,
and the worst drop inside the block is 1.55% on VSS (1.16%), all from run
s33. A chip's grid must leave room for the higher current, and the
block's own drop adds to the chip's.

16 Release 1.6, the area-reduced derivative
===========================================

Release 1.6 is release 1.4's block, ``menkib_rpf``, in a smaller outline.
The function, the register map, the clocks, the 900 MHz budgets of
section 4 and the harness of section 4.1 are unchanged, and the netlist
of synthesis is release 1.4's byte for byte. The module and its ports
keep their names, so a chip instantiates the derivative as it does
release 1.4 and takes its views in place of release 1.4's. ``make
GRADE=compact views`` writes them into ``build/compact/views``.

What changes for the chip is given in the following table. The figures
are those of run s36 (``runs/s35_to_s37_release_1_6.rst``), whose layout
equals run c7 byte for byte.

==========================  ==========================  ==========================
Item                        Release 1.4                 Release 1.6, derivative
==========================  ==========================  ==========================
Die                         244.512 x 152.82 um,        227.664 x 142.29 um,
                            37,366.3 um2                32,394.3 um2 (13.3% less),
                                                        1.600:1
Pins                        North 154 on M5, south      the same edges, layers
                            568 on M5, west 141 on M4   and order (the sign-off's
                                                        frozen check); positions
                                                        scaled to the shorter
                                                        edges: least pitch 0.48
                                                        um north, 0.288 um south,
                                                        0.672 um west, the west
                                                        pins from 43.3 to 139.8 um
LEF                         release 1.2's               new outline and pin
                                                        positions; 20 VDD and 21
                                                        VSS shapes on M9 against
                                                        22 and 22; pin layers,
                                                        directions and uses and
                                                        the obstruction layers
                                                        equal release 1.4's
Liberty, SS and FF          minimum period of ``clk``   1,075.4 ps at SS and
                            1,068.2 ps at SS and        767.7 ps at FF, margins
                            733.6 ps at FF              measured at the block's
                                                        budgets
Clock report of the views   core flops 257.0 to         core flops 259.7 to
                            301.7 ps at SS, control     310.0 ps at SS, control
                            flops 263.4 to 267.3 ps     flops 272.6 to 278.1 ps
Spare list                  1,430 spares in 55          1,404 spares in 54
                            clusters                    clusters
Bump feed points            ``signoff/bumps.toml``      ``signoff/bumps_compact.toml``,
                                                        written by
                                                        ``scripts/bump_sources.py``
                                                        for the new die
==========================  ==========================  ==========================

The level-above table of section 4.1 passes all 48 figures at the block's
budgets: the worst port group at SS is the L2 inputs, at +91.9 ps of
setup (release 1.4: +52.1 ps), and at FF the control inputs, at +16.2 ps
of hold (+13.6 ps). The views read at most 0.9 ps above flat timing.

The macros draw the same power in less area. At the sign-off's power
corner the derivative leaks 2.947 mW (release 1.4: 2.917 mW) and draws
99.35 mW in all (98.74 mW), of which 86.90 mW is in the macros, and the
worst drop inside the block is 1.57% (9.89 mV) on VSS and 1.21% on VDD
(1.16% worst), from run s36. The bump feed points of the derivative keep
release 1.4's pattern on the smaller die, with a VDD row at y = 20 um and
a VSS row at y = 40 um across the region buffers; a chip that moves them
must run the drop again, as the region buffers' corner is the block's
densest current (run c2 read 2.81% with the buffers below the VSS row).
The chip's power density under the block rises by the 13% of area that
it loses.

17 Release 1.7
==============

Release 1.7 lays out the block at 900 MHz, the 1 GHz grade and the
derivative anew from RTL in which the core reset gates ``miss_ready``,
``l2_req_valid`` and ``l2_fill_ready``. The three outputs are low from
the cycle after the edge that samples ``rst_n`` low, so no miss, request
or line completes at the edge at which the reset acts, and an L2 request
that waits for ``l2_req_ready`` at that edge is withdrawn (section 3.1).
The layouts of releases 1.0 to 1.6 drive the three outputs one cycle
later (release notes, section 6). The register map, the clocks, the ports
and their budgets do not change. The sign-off's frozen checks find the
pins, the pin order and the outline of the block and of the grade equal
to release 1.2's, and the derivative's pin order equal to the block's.

``make views`` writes each configuration's views as in earlier releases.
The following table gives what a chip reads from them, from run s39.

==========================  ====================  ====================  ====================
View                        900 MHz               1 GHz                 Derivative
==========================  ====================  ====================  ====================
Liberty, minimum period of  1,056.4 ps at SS,     958.5 ps at SS,       1,061.3 ps at SS,
``clk``                     788.0 ps at FF        752.4 ps at FF        715.9 ps at FF
Clock report of the views,  250.9 to 303.1 ps     241.8 to 291.8 ps     257.5 to 321.6 ps
core flops at SS
Clock report of the views,  268.1 to 272.0 ps     278.1 to 282.6 ps     278.1 to 282.5 ps
control flops at SS
Level above, worst setup    +75.8 ps, L2 inputs   +42.4 ps, L2 inputs   +83.0 ps, L2 inputs
at SS
Level above, worst hold at  +16.7 ps, control     +16.6 ps, control     +9.9 ps, L2 inputs
FF                          inputs                inputs
==========================  ====================  ====================  ====================

All 48 figures of the level-above table pass in each configuration, and
the views read at most 0.8 ps above flat timing. The derivative's scan
inputs have a buffer at the pin, so their pin capacitance in its views is
that of one cell.

The following table gives the power and the worst drop inside the block
at the sign-off's power corner, from run s39.

====================  ==========  ==========  ==========
Figure                900 MHz     1 GHz       Derivative
====================  ==========  ==========  ==========
Leakage               2.922 mW    3.034 mW    2.881 mW
Total power           98.90 mW    109.4 mW    98.87 mW
Macro power           86.79 mW    95.75 mW    86.88 mW
Worst drop, VSS       1.17%       1.54%       1.58%
Worst drop, VDD       1.04%       1.23%       1.20%
====================  ==========  ==========  ==========

The LEF of the block equals release 1.6's byte for byte, and so release
1.2's.
