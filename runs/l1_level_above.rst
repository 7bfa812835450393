.. ===========================================================================
.. l1_level_above.rst : views timed in a chip harness
.. ===========================================================================

=================================
Run l1: views at the level above
=================================

The Liberty views and the LEF abstract of the routed layout of run s3 were
read into a one-level harness (``make level-above``), with the chip clock
at the block's pin at the common latency less the mean insertion delay of
the clock report view, chip registers at the block's mean early and late
arrival, and the port budgets as input and output delays. Each port group
was compared with flat timing of the routed block on the same paths,
with the functional constraints and the hand-off SPEF, at SS and FF.

First comparison
================

Inputs agreed within 3 ps, but every output group came out 6 to 29 ps
better through the views than flat, at both corners. The harness's worst
lookup output read a clock-to-output arc of 722.5 ps, where the flat path
from the pin was 758.0 ps::

   flat     261.6 ^ core_reset$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
            758.0 v lkp_target[38] (out)
   harness  722.5   152.2 -> 874.8 v u_block/lkp_target[38] (menkib_rpf)

The ratio is 1.049. A model written in a session without derates held the
same clock-to-output tables to the last digit, while its setup and hold
tables changed, so the model writer leaves the derates out of the
clock-to-output arcs alone. The view step now scales those arcs by the
constraints' late derate, and the early arcs by the early one. Every
output is launched by a register of standard cells, so one factor serves
the whole arc.

The remaining output difference was the credit for the common clock path.
Flat timing counts an output budget from a reference register inside the
block and credits the clock path that it shares with the launching
register (9.2 ps on the lookup outputs at SS, 35.4 ps on the AXI outputs,
which share the whole path through the divider's gate). A chip register
shares none of it, so the views are compared with flat slack without the
credit, and the credit is reported beside it.

Parasitics of the views
=======================

With the derate fixed, the flat side of the comparison still read the
hand-off SPEF, which the layout tool's own extractor had written, while
the sign-off extracts the routed DEF with the open extractor. Flat timing
of the same paths on the two SPEF files differed by up to 17 ps, the
views' SPEF being slower on the lookup outputs and faster on several hold
paths, which no agreement of the views with that SPEF could reveal::

   group     setup_out SS   hold_in SS     (flat slack, ps)
   lookup    163.0 / 180.1  78.6 / 76.4    (layout tool's SPEF / sign-off's)
   reset     --             103.1 / 96.1
   l2        205.6 / 212.1  69.0 / 66.7

Flat timing on the sign-off's SPEF gave the sign-off's own worst setup
slack (+37.7 against +37.8 ps), and on the layout tool's SPEF +36.3 ps.
The views step now extracts the routed DEF with the open extractor and
the kit's via resistance (``flow/extract.tcl``), and writes one SPEF for
every corner, which equals the sign-off's parasitics file to the byte but
for its date line. The Liberty views, the clock report views and the flat
side of the comparison are all timed on it.

Result
======

The following table gives the largest differences at each step, harness
slack less flat slack without the credit. Before the SPEF change both
sides read the layout tool's SPEF.

=======  ==========  =========  ============  ============  ============
Corner   Group       Figure     First, ps     Derate, ps    SPEF, ps
=======  ==========  =========  ============  ============  ============
SS       lookup      setup_out  +28.9         +2.0          +3.1
SS       l2          setup_out  +19.1         +2.1          +3.0
SS       control     hold_out   -12.8         +3.5          +3.5
SS       reset       hold_in    +4.5          +4.5          +6.5
SS       scan        hold_in    +5.5          +5.5          +6.4
FF       l2          setup_out  +10.1         +1.0          +1.3
FF       control     hold_out   -7.9          +1.4          +1.4
FF       reset       hold_in    +2.5          +2.5          +3.9
=======  ==========  =========  ============  ============  ============

After both changes every figure lies within 6.5 ps at SS and 3.9 ps at FF,
and the compare step passes with a tolerance of 7 ps::

   PASS  slow  lookup    setup_out      180.1    21.1     162.1  +3.1 ps
   PASS  slow  l2        setup_in        37.7     0.0      40.3  +2.6 ps
   PASS  slow  reset     hold_in         96.1     0.0     102.6  +6.5 ps
   PASS  fast  control   hold_in         11.2     0.0      10.8  -0.4 ps
   level_above: 0 failed

Two effects outside the views leave the harness about 1 to 4 ps
optimistic at SS. The flat constraints drive ``clk`` with a derated
buffer, which moves the late clock arrivals by 33 ps and the early ones by
29 ps, and the model gives each input a lumped pin capacitance, which
slows the harness's input buffer by up to 2.7 ps against the flat RC net
(``rst_n``, 12.1 against 9.4 ps). At FF the differences are at most
3.9 ps.

The sign-off command's own output items read more slack than flat timing
on its SPEF, as the following table gives for the worst output of each
group (the sign-off's figures from its timing report of run s7). How it
times outputs was not examined, and the comparison uses flat timing, so
the views are on the safe side of the sign-off's output figures by 38 to
40 ps.

=========  ============================  ===========  ===========  ===========
Group      Worst output, SS setup        Sign-off     Flat         Views
=========  ============================  ===========  ===========  ===========
lookup     ``lkp_target[38]``            201.1        180.1        162.1
miss       ``miss_ready``                400.6        368.1        361.7
l2         ``l2_req_addr[28]``           244.7        212.1        205.5
control    ``axi_arready``               865.7        860.2        827.2
phase      ``ctl_phase``                 226.8        194.2        187.4
scan       ``scan_out[0]``               214.1        181.4        174.9
=========  ============================  ===========  ===========  ===========

At FF the sign-off's output hold figures lie 20 ps above flat timing for
the core-clock groups and 3.5 ps above for the control port
(``axi_bresp[1]``, 57.4 against 53.9 ps).

Not checked
===========

The harness has one instance and no chip tree, so chip-level OCV and the
placement of the block by its LEF at a real top were not exercised.
