.. ===========================================================================
.. e5_vt_swap.rst : release 1.3.1 flavor swaps, two attempts
.. ===========================================================================

=============================================================
Run e5: release 1.3.1, flavor swaps on the release 1.3 layout
=============================================================

Release 1.3 missed setup at SS by 24.1 ps at sign-off (run s22) on 48
installer endpoints, all behind the type bits of region buffer 2. Release
1.3.1 swaps cells on those paths to the next faster flavor of the same
footprint, on the routed release 1.3 database as ``make`` builds it (DEF
checksum ``b40d86a0``, that of run s22), and changes nothing else (ECO
plan, section 10). The second attempt meets setup at SS with +47.9 ps at
sign-off and leaves hold as it was.

1 Stage
=======

``make r131-eco`` checked the start against ``flow/eco/release_1_3.sha256``
and ran the swap stage (98 s at 8 threads), the final files (4 s) and
the GDS merge (13 s). The stage wrote, at a margin of 41 ps::

   setup margin 41.0 ps, hold margin 15.0 ps
   start: worst setup -36.1 ps, worst hold 15.2 ps, endpoints under the margin 218
   end: worst setup 41.2 ps, worst hold 15.2 ps, swaps 108 ({L to SL} 89 {R to L} 19), rounds 6

The first swaps it kept were the new lane gates of region buffer 2's
lane and the cells behind them on the worst paths::

   1  eco13_u_lane2_kept    AOI31xp67_ASAP7_75t_L  -> _SL  g_queue[3].g_entry[0] ENA  -34.0 -> -25.8 ps
   1  remap11878            OR3x1_ASAP7_75t_L      -> _SL  g_queue[0].g_entry[8] ENA  -36.3 -> -27.8 ps
   1  u_installer._14468_   AO332x1_ASAP7_75t_R    -> _L   g_queue[0].g_entry[8] ENA  -22.0 ->  -3.0 ps

No swap was refused for hold. The routed DEF differs from the start in
component masters alone (``scripts/check_masters_only.py``)::

   check_masters_only: PASS, 0 other differences, 107 masters swapped (L to SL 88, R to L 18, R to SL 1)

The swapped cells lie in the installer's queue logic between region
buffers 1 and 2 and the bank queues, and a few on tracker paths to the
west (picture ``doc/images/menkib_rpf_r131_swaps.png``, ``make
r131-picture``).

2 Attempts
==========

The setup margin was first taken from the difference between the flow's
extraction and the sign-off on the late paths of release 1.3 (-36.1 ps
against -24.1 ps), as 36 ps. The sign-off's slack check (``signoff run
... --only timing``, then ``--only slack``) read the result 6.1 ps above
the flow, not 12.0 ps, since the swapped paths hold less wire delay in
their total. The second attempt took the margin from that difference.

=======  ======  =====  ==========  ==========  ==========  ==========
Attempt  Margin  Swaps  Flow, SS    Sign-off    Sign-off    Sign-off
                                    setup SS    setup TT    hold FF
=======  ======  =====  ==========  ==========  ==========  ==========
--       --      0      -36.1 ps    -24.1 ps    +206.5 ps   +14.6 ps
1        36 ps   86     +36.2 ps    +42.3 ps    +206.6 ps   +14.6 ps
2        41 ps   108    +41.2 ps    +47.9 ps    +206.6 ps   +14.6 ps
=======  ======  =====  ==========  ==========  ==========  ==========

The worst path of attempt 2 at sign-off is still region buffer 2's type
bit ``rdata_out[40]`` into a queue clock-gate enable, now through SLVT
lane gates::

   Startpoint: g_region_buffer[2].u_buffer.u_macro
   Endpoint: u_installer.g_queue[3].g_entry[12].u_gate.u_cell
   ...rdata_out[40] (fakeregfile_64x64)            0.5185
   eco13_u_lane2_low_return_term/Y (NOR2x2_ASAP7_75t_SL)  0.6186
   ...
                                       0.0479   slack (MET)

The attempt-1 check of the whole timing group also showed that the
sign-off times the SLVT masters at every corner: parasitics, electrical,
corners, exceptions, constrained, clocks and sdc passed, and only the
pending row of the old miss was flagged, since nothing failed under it.

3 Not checked here
==================

The figures of the whole sign-off, power and drop included, are those of
the run of ``make signoff`` recorded in the run list. The stage's hold
check reads the flow's extraction with both corners loaded; the
sign-off's hold at each corner is the judge. The region buffers' timing
views are typical only, so every figure on these paths is an estimate.
