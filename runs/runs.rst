.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=============
Flow run list
=============

Every run of the flow that decided something is listed below, newest last,
with a record of its own where one was written. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the macros, 35 ps setup
uncertainty, scan flops and clock gates in, and ideal clocks before the
clock tree. Hold is the worst hold slack at the same stage. Overflow is the
routing-grid estimate of the congestion step. Area is standard-cell area
without macros, taps or fill.

The runs are given in the following table.

=====  ==========================  ==========  =======  ========  =========  ========  =====  ========  =================================
Run    Change                      Stage       WNS ps   TNS ps    Hold ps    Overflow  DRC    Area um2  Record
=====  ==========================  ==========  =======  ========  =========  ========  =====  ========  =================================
p1     stock repair settings       placement   -76.5    -2,171    -5.8       none      --     --        ``p1_to_p5_placement.rst``
p2     synthesis at 10% late       placement   -67.2    -308      -9.0       none      --     --        ``p1_to_p5_placement.rst``
p3     setup repair before DP      placement   -111.5   -511      -5.9       none      --     --        ``p1_to_p5_placement.rst``
p4     scan flops resizable        placement   -58.6    -268      -7.6       none      --     --        ``p1_to_p5_placement.rst``
p5     control reset on ctl_clk    placement   +66.7    0         -7.8       none      --     6,256     ``p1_to_p5_placement.rst``
=====  ==========================  ==========  =======  ========  =========  ========  =====  ========  =================================
