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
its core registers, which the clock report gives. The AXI ports are timed
against the mean arrival of ``ctl_clk`` at the control flops, which is
later than that of ``clk`` by the divider's gate.

3 Resets
========

Both resets are synchronous and active low, and each is registered at its
pin before it fans out. ``rst_n`` (core reset, on ``clk``) resets the whole
block, the control domain included. ``axi_aresetn`` (control reset, on
``ctl_clk``) resets only the control port and ``CTRL``, while the engine
and its counters keep running. The two may be asserted and released in any
order.

``clk`` must run while ``rst_n`` is low, and ``rst_n`` must be sampled low
at two successive ``clk`` edges at least, so that the control domain sees a
``ctl_clk`` edge in reset. At power-on ``rst_n`` must be held low until
``clk`` runs.
After ``rst_n`` is released the block sweeps its tier for 256 cycles. In
that time lookups are answered on schedule with no hit and ``miss_ready``
is low, and ``miss_ready`` is high no later than 260 cycles after release.
The cycle-level timing of both resets is given in the interface
definition, sections 2 and 9.

3.1 L2 across a core reset
--------------------------

The L2 must return or drop every line requested before a core reset within
the 256-cycle sweep that follows it, or be reset with the engine. A fill in
the sweep is taken and dropped, but one that comes later can be taken as a
line of a new region whose request carries the same tag. For the same
reason the L2 must answer each request once. When ``rst_n`` is asserted,
``l2_req_valid`` can fall while a request waits for ``l2_req_ready``, and
the L2 must treat that request as never made.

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

The block's Liberty model carries these budgets.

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
Makefile builds from a clean checkout.
Timing into and out of the macros rests on their typical-only Liberty with
a 10% derate, so every figure that depends on it is an estimate. The kit's
macros have abstracts but no layout, so the GDS holds them as empty cells
for the chip to fill.

============  ================================================================================
View          Content
============  ================================================================================
GDS           Routed layout of ``menkib_rpf``
LEF           Abstract with the pins in the port order of the interface definition, section
              1.2, supply pins on M9
Liberty       Timing model at the slow and the fast corner, carrying the port budgets of
              section 4
Netlist       Routed netlist, scan chains stitched
SPEF          Extracted parasitics of the routed block
SDC           Constraints of the modes ``func`` and ``shift``
Clock report  Insertion delay and skew for the core flops, each bank of tier macros, the
              region buffers and the control flops
============  ================================================================================

Status: ``make views`` builds every view above from the routed layout that
passed the whole sign-off run s3 (``runs/s3_signoff.rst``). The Liberty
views carry the port budgets of section 4 and were written one corner per
session, slow and fast. They have not been timed at a level above the
block.
