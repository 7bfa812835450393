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
clock tree. From r4 on, the routed figures are the sign-off command's own
timing (slack check, extracted parasitics) where it was run, and the flow's
final report otherwise (r1, r3, q1, f1 to f4, f7, c2, c5, c6, k1, k2). Hold is the worst hold slack at the
fast corner after the tree. Overflow is the routing-grid estimate of the
congestion step, DRC the router's violation count. Area is standard-cell
area without macros, taps or fill.

The runs are given in the following table.

=====  ==========================  ==========  =======  ========  =========  ========  =====  ========  =================================
Run    Change                      Stage       WNS ps   TNS ps    Hold ps    Overflow  DRC    Area um2  Record
=====  ==========================  ==========  =======  ========  =========  ========  =====  ========  =================================
p1     stock repair settings       placement   -76.5    -2,171    -5.8       none      --     --        ``p1_to_p5_placement.rst``
p2     synthesis at 10% late       placement   -67.2    -308      -9.0       none      --     --        ``p1_to_p5_placement.rst``
p3     setup repair before DP      placement   -111.5   -511      -5.9       none      --     --        ``p1_to_p5_placement.rst``
p4     scan flops resizable        placement   -58.6    -268      -7.6       none      --     --        ``p1_to_p5_placement.rst``
p5     control reset on ctl_clk    placement   +66.7    0         -7.8       none      --     6,256     ``p1_to_p5_placement.rst``
r1     clock tree, route, GDS      routed      +22.1    0         +10.0      none      8      --        ``r1_to_r5_route.rst``
r3     two M4 tracks between rows  routed      +10.9    0         +0.4       none      0      --        ``r1_to_r5_route.rst``
r4     first sign-off timing       routed      +27.7    0         +4.4       none      0      --        ``r1_to_r5_route.rst``
r5     M7 trunk rule only          routed      +58.8    0         +8.8       none      0      6,548     ``r1_to_r5_route.rst``
q1     16-record bank queues       routed      +21.6    0         +12.6      none      0      8,664     ``q1_queue_depth.rst``
i1     q1 layout, first drop run   routed      +14.5    0         +12.4      none      0      8,664     ``i1_to_i3_power_grid.rst``
i2     denser M7, wider M8 and M9  routed      +36.6    0         +11.3      none      0      8,533     ``i1_to_i3_power_grid.rst``
i3     region buffer grid          routed      +37.8    0         +12.4      none      0      8,572     ``i1_to_i3_power_grid.rst``
e1     counter-clear ECO on i3     routed      +27.2    0         +12.4      none      0      8,620     ``e1_eco.rst``
e2     e1, decode inputs buffered  routed      +26.4    0         +12.4      none      0      8,622     ``e1_eco.rst``
f1     1.1 RTL laid out anew       routed      +22.0    0         +11.5      --        0      8,565     ``f1_to_f10_release_1_2.rst``
f2     33 spare clusters, decap    routed      +48.3    0         +5.0       --        0      8,727     ``f1_to_f10_release_1_2.rst``
f3     decap by flavour, fixed     routed      +48.3    0         +5.0       --        0      --        ``f1_to_f10_release_1_2.rst``
f4     decap lifted for repair     routed      +48.3    0         +13.6      --        0      8,821     ``f1_to_f10_release_1_2.rst``
f5     fillers alone at fill       routed      +54.8    0         +11.1      --        0      8,669     ``f1_to_f10_release_1_2.rst``
f6     routed hold aim 11 ps       routed      +55.2    0         +13.0      --        0      8,679     ``f1_to_f10_release_1_2.rst``
f7     base cluster needs 8 regs   routed      +27.3    0         +12.9      --        0      --        ``f1_to_f10_release_1_2.rst``
f8     routed setup aim 35 ps      routed      +46.3    0         +13.1      --        0      8,628     ``f1_to_f10_release_1_2.rst``
f9     49 clusters of 26 cells     routed      +46.3    0         +11.5      --        0      8,782     ``f1_to_f10_release_1_2.rst``
f10    routed hold aim 14 ps       routed      +46.3    0         +14.6      314       0      8,797     ``f1_to_f10_release_1_2.rst``
e3     RETURN_OFF from spares      global rt   -581.5   --        +12.3      --        --     8,797     ``e3_return_off.rst``
e4     RETURN_OFF in new cells     routed      -24.1    -421      +14.6      --        0      8,820     ``e4_return_off_all.rst``
e5     flavor swaps, 41 ps margin  routed      +47.9    0         +14.6      --        0      8,820     ``e5_vt_swap.rst``
g1     1.3 RTL, 1.2 floorplan      routed      +41.6    0         +15.7      1,026     0      --        ``g1_to_g14_release_1_4.rst``
g2     tier M6 at core pitch       routed      +36.7    0         +15.9      676       0      --        ``g1_to_g14_release_1_4.rst``
g3     crossbar band 14.04 um      routed      +46.7    0         +15.8      509       0      --        ``g1_to_g14_release_1_4.rst``
g4     buffer M6 at core pitch     global rt   --       --        --         375       --     --        ``g1_to_g14_release_1_4.rst``
g5     buffer pairs in middle      global rt   --       --        --         1,121     --     --        ``g1_to_g14_release_1_4.rst``
g6     g4, band 19.44 um           routed      +38.5    0         +15.4      386       0      --        ``g1_to_g14_release_1_4.rst``
g7     M6 straps 0.16 um           global rt   --       --        --         1,367     --     --        ``g1_to_g14_release_1_4.rst``
g8     queues fenced in band       global rt   --       --        --         21,881    --     --        ``g1_to_g14_release_1_4.rst``
g9     placement without timing    global rt   --       --        --         610       --     --        ``g1_to_g14_release_1_4.rst``
g10    buffers face the middle     global rt   --       --        --         1,144     --     --        ``g1_to_g14_release_1_4.rst``
g11    40% beside pin edges        routed      +48.5    0         +13.6      296       0      --        ``g1_to_g14_release_1_4.rst``
g12    g11, buffers face middle    global rt   --       --        --         354       --     --        ``g1_to_g14_release_1_4.rst``
g13    g11, band 19.44 um          global rt   --       --        --         327       --     --        ``g1_to_g14_release_1_4.rst``
g14    g11, 40% behind buffers     placement   --       --        --         --        --     --        ``g1_to_g14_release_1_4.rst``
g15    g11, strips off at fill     routed      +48.4    0         +14.3      296       0      --        ``g1_to_g14_release_1_4.rst``
g16    g15, no stacks over buffer  global rt   --       --        --         153       --     --        ``g16_to_g24_band_stacks.rst``
g17    g16, buffer M6 5.4, M7 2.7  global rt   --       --        --         146       --     --        ``g16_to_g24_band_stacks.rst``
g18    g16, band stacks halved     global rt   --       --        --         169       --     --        ``g16_to_g24_band_stacks.rst``
g19    g17, band stacks quartered  global rt   --       --        --         88        --     --        ``g16_to_g24_band_stacks.rst``
g20    g19, 50% band over buffers  global rt   --       --        --         135       --     --        ``g16_to_g24_band_stacks.rst``
g21    g19, 65% whole band         routed      +44.3    0         +14.4      75        0      --        ``g16_to_g24_band_stacks.rst``
g22    g21, stacks thinned below   global rt   --       --        --         86        --     --        ``g16_to_g24_band_stacks.rst``
g23    g21, 65% below buffers      global rt   --       --        --         131       --     --        ``g16_to_g24_band_stacks.rst``
g24    g22 and g23                 global rt   --       --        --         126       --     --        ``g16_to_g24_band_stacks.rst``
o1     g21 at 1 GHz                global rt   -3.9     -9        --         135       --     --        ``o1_to_o4_overflow_1ghz.rst``
o2     o1, stacks fed by M3        global rt   -15.2    -310      --         125       0      --        ``o1_to_o4_overflow_1ghz.rst``
o3     o2, buffers face middle     global rt   -21.2    -427      --         198       --     --        ``o1_to_o4_overflow_1ghz.rst``
o4     o2, pair 2 and 3 east       global rt   -23.8    -745      --         123       0      --        ``o1_to_o4_overflow_1ghz.rst``
t1     release 1.4 at 1 GHz        routed      -61.5    -13,949   +14.3      --        --     8,922     ``t1_gap_1ghz.rst``
h1     1 GHz flow, SLVT views      fill        +2.4     --        --         419       0      --        ``h1_to_h3_grade_1ghz.rst``
h2     h1, flavor step             routed      +39.9    0         +13.9      598       0      --        ``h1_to_h3_grade_1ghz.rst``
h3     h2 with o4's floorplan      routed      +43.6    0         +14.7      95        0      9,171     ``h1_to_h3_grade_1ghz.rst``
c1     derivative, plan's floor    global rt   +22.8    --        +10.0      194       --     --        ``c1_to_c7_compact_floorplan.rst``
c2     c1, open M6 on buffers      routed      +37.2    0         +15.2      101       0      --        ``c1_to_c7_compact_floorplan.rst``
c3     c2, buffers 2, 3 west       global rt   +19.5    --        +10.1      171       --     --        ``c1_to_c7_compact_floorplan.rst``
c5     c2, macro clocks -15 ps     routed      +35.9    0         +16.3      182       0      --        ``c1_to_c7_compact_floorplan.rst``
c6     c5, buffer pairs raised     routed      +42.6    0         +15.2      347       0      --        ``c1_to_c7_compact_floorplan.rst``
c7     c6, tree slew aim 40 ps     routed      +36.5    0         +14.8      285       0      9,160     ``c1_to_c7_compact_floorplan.rst``
s38    1.7 RTL, block              routed      +57.5    0         +14.0      373       0      8,978     ``s38_to_s40_release_1_7.rst``
s38    1.7 RTL, 1 GHz grade        routed      +41.2    0         +7.1       143       0      9,202     ``s38_to_s40_release_1_7.rst``
s38    1.7 RTL, derivative         routed      +44.0    0         +14.6      225       0      8,929     ``s38_to_s40_release_1_7.rst``
k1     s38 block, scan buffers     routed      +37.4    0         --         423       0      --        ``k1_to_k6_release_1_7.rst``
k2     s38 1 GHz, scan buffers     routed      +36.1    0         --         78        0      --        ``k1_to_k6_release_1_7.rst``
k3     scan buffers, tree 40 um    views       --       --        --         --        --     --        ``k1_to_k6_release_1_7.rst``
k4     scan buffers, 30 um         routed      +50.9    0         +8.0       188       0      9,059     ``k1_to_k6_release_1_7.rst``
       clusters
k5     k4, clock wires 60 um       views       --       --        --         --        --     --        ``k1_to_k6_release_1_7.rst``
k6     scan buffers, wires 60 um   views       --       --        --         --        --     --        ``k1_to_k6_release_1_7.rst``
=====  ==========================  ==========  =======  ========  =========  ========  =====  ========  =================================

The whole sign-off runs are given in the following table. The figures of
the last one are recorded in ``runs/signoff.csv``. Runs s3 to s7 gave the
same figures, those of release 1.0.

=====  ======  ===========================  ======================================================
Run    Layout  Verdict                      Failed checks
=====  ======  ===========================  ======================================================
s1     q1      FAIL, 24 passed              structure (lockup latches, 69 unread AXI inputs),
                                            power and ir (a setting refused), goals, record
s2     i3      FAIL, 27 passed              structure (34 unread port bits)
s3     i3      PASS, 28 passed              none (``s3_signoff.rst``)
s4     i3      PASS, 29 passed              none; ``make signoff`` from a clean clone of commit
                                            ``dc923de``, record check included
s5     i3      PASS, 28 passed              none; ``make signoff`` from a clean clone of commit
                                            ``48809e6`` with the outline goal in the limits, the
                                            lock not applicable in the clone's folder
s6     i3      PASS, 28 passed              none; ``make signoff`` from a clean clone of commit
                                            ``e2ff16e`` beside the locked limits, with
                                            ``--record``
s7     i3      PASS, 28 passed              none; release 1.0, ``make signoff`` from a clean
                                            clone of commit ``e088aa8`` beside the locked limits,
                                            with ``--record`` (``s7_release.rst``)
s8     i3      PASS, 29 passed              none; ``signoff run --release`` on the build of s7,
                                            release bars, record check included
s9     e1      FAIL, 21 passed              bench, coverage, mutants and gatesim on the
                                            release 1.0 testbench, whose axi test writes
                                            ``CTRL`` bit 4; stopped before its timing audit
                                            (sdc, exceptions, clocks, constrained) ended;
                                            ``make signoff`` from a clean clone of ``f13f591``
s10    e1      PASS, 29 passed              none; ``make signoff`` from a clean clone of
                                            commit ``573a0d1`` beside the locked limits, with
                                            ``--record``; AXI outputs 54 ps slower at the level
                                            above (``s10_release.rst``)
s11    e1      PASS, 30 passed              none; ``signoff run --release`` on the build of
                                            s10, record check included
s12    e2      PASS, 29 passed              none; release 1.1, ``make signoff`` from a clean
                                            clone of commit ``33ce500`` beside the locked
                                            limits, with ``--record`` (``s12_release.rst``)
s13    e2      PASS, 30 passed              none; ``signoff run --release`` on the build of
                                            s12, release bars, record check included
s14    f10     PASS, 29 passed              none; ``make signoff`` from a clean clone of commit
                                            ``e265bd3`` beside the locked limits, with
                                            ``--record``; own check level-above failed on one
                                            figure (``s14_release.rst``)
s16    f10     PASS, 29 passed              none; release 1.2, ``make signoff`` from a clean
                                            clone of commit ``34bea6d`` beside the locked
                                            limits, with ``--record``, figures equal to s14's;
                                            own check level-above failed on the same figure
s17    f10     PASS, 30 passed              none; ``signoff run --release`` on the build of
                                            s16, release bars, record check included
s18    f10     PASS, 29 passed              none; release 1.2.1, ``make signoff`` from a clean
                                            clone of commit ``d6b58c3`` beside the locked
                                            limits, with ``--record``, figures equal to s16's;
                                            every own check passed
s19    f10     PASS, 30 passed              none; ``signoff run --release`` on the build of
                                            s18, release bars, record check included
s20    f10,    PASS, 29 passed (block);     release 1.3 ECO's own slack check, in
       e3      ECO RTL 6 and edit 6         ``signoff/pending``; ``make signoff`` from a clean
               checks passed                clone of commit ``8cf7383`` beside the locked
                                            limits, with ``--record``, figures equal to s18's
                                            (``s20_eco13.rst``)
s21    f10     PASS, 30 passed              none; ``signoff run --release`` on the block
                                            build of s20, release bars, record check included
s22    f10,    PASS, 29 passed (block);     release 1.3's setup at SS and one planted fault, in
       e4      OPEN, 28 passed (1.3)        ``signoff/pending``, and the metal-only slack check;
                                            ``make signoff`` from a clean clone of commit
                                            ``3c9b24a`` with ``--record``, ending ``make signoff:
                                            OPEN`` (``s22_r13.rst``)
s23    e4      FAIL, 29 passed              slack and faults, which the release bars allow no
                                            pending row for; ``signoff run --release`` of
                                            ``menkib_rpf_eco_all.toml`` on the build of s22,
                                            record check included
s24    f10,    PASS, 29 passed (block);     the metal-only slack check alone, in
       e5      PASS, 30 passed (1.3.1)      ``signoff/pending``; ``make signoff`` from a clean
                                            clone of commit ``2d095cf`` with ``--record``,
                                            ending ``make signoff: OPEN`` on that row
                                            (``s24_r131.rst``)
s25    e5      no verdict                   ``signoff run --release`` of
                                            ``menkib_rpf_eco_all.toml`` on the build of s24;
                                            the machine was replaced while it ran and its log
                                            was lost, so it counts as not run (``s26_r131.rst``)
s26    f10,    PASS, 29 passed (block);     the metal-only slack check alone; ``make signoff``
       e5      PASS, 30 passed (1.3.1)      from a clean clone of commit ``a496761`` with
                                            ``--record``, figures and DEF equal to s24's
                                            (``s26_r131.rst``)
s27    e5      PASS, 31 passed              none; ``signoff run --release`` of
                                            ``menkib_rpf_eco_all.toml`` on the build of s26,
                                            release bars, record check included
s28    g15     FAIL, 29 passed              record (wire length 6.5% over release 1.2's
                                            recorded figure); a whole run of the release 1.4
                                            candidate's build at ``ec28d03`` without
                                            ``--record`` (``g1_to_g14_release_1_4.rst``)
s29    e5      PASS, 31 passed              none; ``signoff run`` of ``menkib_rpf_eco_all.toml``
                                            with the tree's design and synthesis on release
                                            1.3.1 rebuilt from ``a496761`` (DEF equal to s26),
                                            record check included; own checks by
                                            ``make r131-checks`` passing
s30    g15,    PASS, 28 passed (block);     the metal-only slack check alone; ``make signoff``
       e5      PASS, 30 passed (1.3.1)      from a clean clone of ``9da201b`` with
                                            ``--record``, block figures equal to s28's, lock
                                            not applicable for the block
                                            (``s30_s31_release_1_4.rst``)
s31    g15     PASS, 30 passed              none; ``signoff run --release`` of the block on
                                            the build of s30, lock and record included
                                            (``s30_s31_release_1_4.rst``)
s32    h2      FAIL, 29 passed              record, which held no figures of the 1 GHz grade
                                            yet; a whole run of ``menkib_rpf_1ghz.toml`` on
                                            the first 1 GHz layout without ``--record``
                                            (``h1_to_h3_grade_1ghz.rst``)
s33    s30,    PASS, 29 passed (block);     none; ``make signoff`` from a clean clone of
       h3      PASS, 29 passed (1 GHz)      ``259fd14`` beside the locked limits, with
                                            ``--record``, ending ``make signoff: PASS``;
                                            block figures equal to s30's
                                            (``s33_s34_release_1_5.rst``)
s34    h3      PASS, 30 passed              none; ``signoff run --release`` of
                                            ``menkib_rpf_1ghz.toml`` on the build of s33,
                                            lock and record included
                                            (``s33_s34_release_1_5.rst``)
s35    s30,    PASS, 28 passed each         none; ``make signoff`` from a clean clone of
       h3, c7  (block, 1 GHz, derivative)   ``385d5bc`` away from the locked limits, so
                                            the lock checks compared nothing; not the
                                            release run (``s35_to_s37_release_1_6.rst``)
s36    s30,    PASS, 29 passed each         none; ``make signoff`` from a clean clone of
       h3, c7  (block, 1 GHz, derivative)   ``385d5bc`` beside the locked limits, with
                                            ``--record``, ending ``make signoff: PASS``;
                                            the derivative's figures recorded
                                            (``s35_to_s37_release_1_6.rst``)
s37    c7      PASS, 30 passed              none; ``signoff run --release`` of
                                            ``menkib_rpf_compact.toml`` on the build of
                                            s36, lock and record included
                                            (``s35_to_s37_release_1_6.rst``)
s38    s38     PASS, 29 passed each         none in the sign-off runs; ``make signoff`` from
               (block, 1 GHz, derivative)   a clean clone of ``2d28b96`` ended FAIL on the
                                            derivative's own clock check (355.5 ps) and
                                            level-above table (``scan_in[12]``, 10.8 ps)
                                            (``s38_to_s40_release_1_7.rst``)
s39    s38,    PASS, 29 passed each         none; ``make signoff`` from a clean clone of
       k4      (block, 1 GHz, derivative)   ``4fcf0c1`` beside the locked limits, with
                                            ``--record``, ending ``make signoff: PASS``
                                            (``s38_to_s40_release_1_7.rst``)
s40    s38,    PASS, 30 passed each         none; ``signoff run --release`` of the three
       k4      (block, 1 GHz, derivative)   configurations on the build of s39, lock and
                                            record included (``s38_to_s40_release_1_7.rst``)
=====  ======  ===========================  ======================================================

Run b1 (``b1_bench_1_7.rst``) ran the testbench of the locked copy that
leaves out the held-request check in a core reset on release 1.7's RTL:
the sign-off's lock, design, bench, coverage and mutant checks and random
seeds 1 to 20 pass, and the copy still fails release 1.6's RTL.

The views of the layout were timed at the level above in run l1
(``l1_level_above.rst``), which found the clock-to-output arcs of the
Liberty views 5% fast and led to their derate.

Run l2 (``l2_view_margins.rst``) traced the one failing level-above
figure of release 1.2 to the ``clk`` port's driving cell in flat timing
and the model's lumped pin capacitance, and led to flat timing without
that cell and to input margins in the views.

Release 1.1 was rebuilt from its release commit ``37809f5`` in run r11
(``make views`` in a clean clone, 6 minutes), which gave its ECO layout
again byte for byte (DEF checksum ``cf58f37d``) and the LEF that release
1.2 keeps.
