.. ===========================================================================
.. k1_to_k6_release_1_7.rst : derivative's clock tree and scan inputs
.. ===========================================================================

==================================================================
Runs k1 to k6: the derivative's clock tree and scan inputs at 1.7
==================================================================

1 Cause
=======

Release 1.7 lays the three configurations out anew from the RTL in which
the core reset gates ``miss_ready``, ``l2_req_valid`` and
``l2_fill_ready``. Synthesis gives 39,207 cells in place of 39,421, so
every placement moves. The first ``make signoff`` of that RTL (run s38,
``s38_to_s40_release_1_7.rst``) passed the block and the 1 GHz grade
whole, and passed the derivative's sign-off run, but two of the
derivative's own checks failed::

   FAIL  core_flops       latency_max        355.5 ps  at most 350 ps
   FAIL  slow  scan      setup_in       245.0     0.0     234.2  -10.8 ps
   FAIL  fast  scan      setup_in       375.6     0.0     368.0  -7.6 ps

The 29 latest core flops, all of ``u_installer.g_queue[2].g_entry[15]``,
sit along the north edge beside the lookup, which compares every queue
entry with each lookup, while the entry's clock gate lies beside the
installer. Their clock path, read at SS on the routed layout with the
views' parasitics:

===================================  =============  ==============  ========
Cell                                 Place (um)     Arrival (ps)    Fanout
===================================  =============  ==============  ========
``clkbuf_0_clk``                     100.8, 84.0    64.7            6
``clkbuf_leaf_15_clk``               151.3, 73.4    191.1           5
queue entry's clock gate             --             232.9           1
root buffer behind the gate          156.6, 44.5    278.8           9
leaf buffer                          158.8, 131.5   352.6           15
===================================  =============  ==============  ========

The leaf lies 87 um north of the root that drives it, and that hop took
74 ps routed, against a tree that the builder had estimated at 273.6 to
314.6 ps. The clock-tree slew aim of 40 ps that release 1.6 chose (run
c7) was unchanged.

``scan_in[12]`` drove a repair inverter 118 um from its pin. The scan
inputs are stitched after the placer buffers the ports, so they have no
buffer at the pin, and the timing view gives the whole net as one lumped
capacitance at the pin, which the chip's driver sees at once. Its
``scan_in[12]`` arc read 10.8 ps later than flat timing at SS, over the
7.0 ps that the level-above check allows below flat timing. Release 1.6's
derivative passed this figure.

2 Trials
========

Each trial started from run s38's placement, in a build folder of its
own, and was taken to the views, the own checks and the level-above
table. The following table gives the result of each.

=====  ============================================  ==============  =======  =========  ========================
Run    Change                                        Core flops,     clk      Overflow   Verdict
                                                     SS (ps)         skew
=====  ============================================  ==============  =======  =========  ========================
s38    none (derivative)                             291.7 to 355.5  68.1     225        insertion and scan fail
k1     scan-input buffers, block                     to 333.4        68.7     423        level-above fails on
                                                                                         ``rst_n`` by 7.3 ps
k2     scan-input buffers, 1 GHz grade               to 330.6        77.9     78         passes
k3     scan-input buffers, buffers at most 40 um     437.1 to 508.8  85.1     --         clock report fails
       apart in the tree
k4     scan-input buffers, sink clusters at most     286.1 to 350.0  76.2     188        passes every own check
       30 um across
k5     k4 with clock wires over 60 um buffered       --              243.3    --         clock report fails
       after the tree (203 buffers in 113 nets)
k6     scan-input buffers with clock wires over      to 635.1        294.7    --         clock report fails
       60 um buffered (195 buffers in 87 nets)
=====  ============================================  ==============  =======  =========  ========================

Skew is the own check's for the clk domain at SS (ps) and overflow the
global route's in tracks. In k1 the ``rst_n`` port, which drives a repair
inverter 100 um from its pin in s38 as well, became the worst of its group
and read 7.3 ps below flat timing, so the scan-input buffers are a setting
of the derivative alone and the block and the 1 GHz grade keep s38's
layouts. The tree builder's own estimate of the wire length from which a
buffer pays was 174 um, and the 60 um of k5 and k6 buffered most of the
tree after it had been balanced.

In k4 the latest core flops are those of
``u_installer.g_queue[1].g_entry[14]``, reached through a root buffer at
(150.7, 60.8) um and a buffer at (102.2, 121.5) um, 66 ps apart, so the
split of a queue entry's flops between the installer and the north edge
still sets the latest arrival. Its flow figures are a worst setup of
+36.4 ps at the end of the flow, 61,549 cells with hold buffers at 8.92%
of cell area and no SLVT cell, and detailed routing with no violation.
Its level-above table passes all 48 figures, with the scan inputs 0.6 ps
(SS) and 5.6 ps (FF) below flat timing and no figure more than 0.1 ps
above it. Global routing ends 188 tracks over capacity (M2 36, M3 2, M4
62, M5 2, M6 85, M7 1), against 225 in s38 and 285 in release 1.6.

3 Choice
========

The derivative takes k4's settings: scan-input buffers and sink clusters
at most 30 um across (``flow/config_compact.mk``), with the buffers made
in ``flow/cts_post.tcl``. Its latest core flop arrives at 350.0 ps
against the limit of 350 ps, so the insertion delay meets its limit with
no margin. Run s39 (``s38_to_s40_release_1_7.rst``) rebuilt the three
configurations from the committed settings and judged them.

The root cause, the split of each queue entry's flops between the
installer and the lookup's compare along the north edge, was not
addressed. Keeping a queue entry's flops in one place, or a clock gate
for each part, is a change of the derivative's floorplan or of the RTL's
gate grouping that no trial here made.
