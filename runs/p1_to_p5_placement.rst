.. ===========================================================================
.. p1_to_p5_placement.rst : first placements at full size
.. ===========================================================================

=====================================
Runs p1 to p5: first full placements
=====================================

The full RTL was synthesized flat (30,150 cells, 4,907 um2 at p5) and placed
on the outline fixed from the first synthesis (core 227.93 x 142.56 um, die
232.25 x 146.88 um, 52.6% utilization at the floorplan). Every run swaps the
flops for scan flops after the floorplan and stitches 16 chains after global
placement.

1 Cause and fix
===============

p1 used the stock repair settings and missed by 76.5 ps over many paths in
the predecoder, the tracker's in-flight counts and the event counters.
Synthesis was then aimed at a late derate of 1.10, 5% above the layout's
own, so that it builds faster logic where the layout will lose time (p2).
Setup repair was added before detailed placement (p3). It closed the core
clock to +27 ps but showed a new failure on the control clock, which had
come in with an RTL change of the same day: the AXI ready and valid outputs
had been gated with the core-clock register ``core_reset``.

p4 let the repair resize the scan flops and brought the core clock to
+72.8 ps, but the AXI outputs stayed at -49 to -59 ps. The report showed the
cause::

  core_reset (clk) -> 4 cells -> axi_rvalid   budget 1,000 ps on ctl_clk
  launch on the clk edge before the ctl_clk edge leaves 1,111 - 1,000 - 35 = 76 ps

No layout fix exists for that path. In p5 the control domain takes the core
reset into a ``ctl_clk`` register first and gates its outputs with that, so
the path launches on ``ctl_clk`` and has the port's full budget.

2 Figures
=========

The figures before and after are given in the following table.

======  =========  =========  ================  ================
Run     WNS ps     TNS ps     Worst clk path    Worst ctl_clk
======  =========  =========  ================  ================
p4      -58.6      -268       +72.8             -58.6
p5      +66.7      0          +66.7             +221.6
======  =========  =========  ================  ================

The worst core paths at p5 end at the tracker's in-flight counts
(``u_tracker.slot_in_flight``, +66.7 ps), the predecoder's slot valid bits
and the installer's pending-match registers, all from region-buffer read
data or the fill register.

3 Not checked
=============

Hold is shown with ideal clocks only. The clock tree, routing and the
sign-off command's own timing were not run at this stage.
