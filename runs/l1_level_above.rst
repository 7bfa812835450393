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

Result
======

The following table gives the largest differences before and after the
fix, harness slack less flat slack without the credit.

=======  ==========  =========  ===========  ==========
Corner   Group       Figure     Before, ps   After, ps
=======  ==========  =========  ===========  ==========
SS       lookup      setup_out  +28.9        +2.0
SS       l2          setup_out  +19.1        +2.1
SS       control     hold_out   -12.8        +3.5
SS       scan        hold_in    +5.5         +5.5
FF       l2          setup_out  +10.1        +1.0
FF       control     hold_out   -7.9         +1.4
=======  ==========  =========  ===========  ==========

After the fix every figure lies within 5.5 ps, and the compare step
passes with a tolerance of 6 ps::

   PASS  slow  lookup    setup_out      163.0     9.2     155.8  +2.0 ps
   PASS  slow  l2        setup_in        36.3     0.0      38.0  +1.7 ps
   PASS  slow  scan      hold_in         63.4     0.0      68.9  +5.5 ps
   PASS  fast  control   hold_in         11.8     0.0      11.0  -0.8 ps
   level_above: 0 failed

Two effects outside the views leave the harness about 1 to 3 ps
optimistic. The flat constraints drive ``clk`` with a derated buffer,
whose early and late delays differ by 2.3 ps at SS, and the model gives
each input a lumped pin capacitance, which slows the harness's input
buffer by up to 2.8 ps against the flat RC net (``scan_in[1]``).

Not checked
===========

The harness has one instance and no chip tree, so chip-level OCV and the
placement of the block by its LEF at a real top were not exercised. The
flat side uses the hand-off SPEF, which differs from the sign-off
extraction in its coupling capacitance (flat WNS +36.3 ps against the
sign-off's +37.8 ps).
