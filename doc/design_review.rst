.. ===========================================================================
.. design_review.rst : Menkib-RPF design review findings
.. ===========================================================================

========================
Menkib-RPF design review
========================

1 First review
==============

The architecture plan of Menkib-RPF was reviewed against the requirements
before design work started. The review worked concrete cases through the
plan (area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards) and kept
only faults that a failing case showed. Every fault was fixed, and the
block specification states the result.

The following table lists the findings. The last column names the
testbench runs by their plusarg, the model checks run by ``make model``,
and the sign-off checks by name.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
1    ``ctl_clk`` was stopped during ``rst_n``, so    high      The divider's gate is held open during the      test=resets, four-state reset
     no control flop was clocked at power-on. The              core reset, so ``ctl_clk`` runs at the ``clk``  simulation
     AXI ready and valid outputs stayed unknown,               rate and the control domain resets with the
     and the core read enable bits that had never              core. Every clock gate is enabled in reset.
     been reset.                                               ``axi_aresetn`` is registered on ``ctl_clk``,
                                                               because the AXI budget leaves no room for a
                                                               capture on ``clk``.
2    A fill for a request made before a core reset,  high      An outstanding bit per slot and line. A fill    test=resets, test=directed
     held valid across it, was taken as line 2 of              without it, a second fill included, is dropped  (unknown and duplicate tags),
     the new region in slot 0 and installed another            and counted. No request is made until the       ``make model`` (tag protocol
     region's branches under its tags.                         sweep ends, and the L2 returns or drops its     with reset)
                                                               lines within the sweep or is reset with the
                                                               engine.
3    The grid was sized for 72 mW over the whole     high      Denser straps over the bank slices, M8 and M9   ``signoff`` power and ir
     core (1.95 W/mm2), but the tier macros put 64             sized for the tier, and bump sources of pad
     mW into 198 x 84 um (3.9 W/mm2), about 3.1% of            size at most 40 um apart per rail (block
     drop when scaled. The macro power given to                specification, section 7.6). The power added
     sign-off also came on top of the macros' own              per macro is its stated figure less Liberty's
     Liberty power.                                            own, and a locked goal keeps the macro total
                                                               at 72 mW or more.
4    The compactor took one line at a time and kept  high      A record queue of at least 16 records, filled   test=pattern, test=workload,
     regions apart, so a 5, 1, 1, 1 branch pattern             a line at a time, from which four records a     test=random, and the 12-cycle
     (mean 2) gave 800 lines per 1,000 cycles                  cycle are compacted whatever their lines and    visibility assertion in every
     against the goal of 990.                                  regions. The region buffers form one ring in    run
                                                               compaction order.
5    With one write per bank a cycle and a lookup    medium    Up to two writes per bank a cycle into          test=workload (dense phase),
     holding one bank every cycle, installs were               different ways, four in all. The pending set    ``make model`` (install and
     capped at three a cycle against four records              of a lookup covers both writes.                 lookup pipeline)
     compacted, and the line rate fell to 750 per
     1,000 cycles.
6    The throughput figure counted only cycles in    medium    Lines accepted per 1,000 cycles over the whole  test=workload
     which the L2 offered a line, so a stall inside            window, with an L2 of fixed 10-cycle latency    (``fill_lines_per_kcycle``
     the engine still read about 1,000.                        that always has requested lines ready and a     against the locked goal)
                                                               miss to a new region every four cycles.
7    Branch counts drawn binomially with mean 2 put  medium    The line-rate phase uses lines of 0 to 4        test=workload, test=random
     4% of lines above four branches, which                    branches (mean 2), the record queue absorbs
     one-line compaction could not reach 990 with.             bursts, and the dense phase is measured apart.
8    Misses and fills were taken during the          medium    ``miss_ready`` stays low until the sweep ends,  test=resets (miss in the first
     256-cycle sweep while installs waited, so                 and lookups are answered with no hit during     cycle after the sweep, 1-cycle
     records sat in the region buffers about 230               it.                                             L2)
     cycles past the 12-cycle limit, or the bank
     queues needed 128 entries.
9    A refill of an installed region wrote its tags  medium    The lowest hitting way wins whole and           test=directed (refill with one
     into a second way. With changed code both ways            ``MULTI_HITS`` counts the lookup. The older     target changed, ``MULTI_HITS``
     hit, and the AND-OR way select returned                   copy of a changed branch can be returned until  read over AXI)
     neither target.                                           it is replaced. The plan also dropped misses
                                                               to recently completed regions, which the
                                                               second review removed (case S1).
10   With the 32-record cap, lines 0 to 2 of 11      medium    Every record of the missed line is kept, and    test=directed (that return
     branches each, returned before the missed line            the other three lines share 16.                 order, then a lookup of the
     3, used every record, so the branch that                                                                  missed PC)
     missed was never installed.
11   Fetch PCs aligned to 16 bytes all fell in bank  medium    The bank is PC[3:2] xor PC[5:4]. A bank that    test=conflict
     0 (PC[3:2]), which starved bank 0 of installs             lookups hold every cycle takes no install, and
     and the other banks behind it.                            its full queue stops the installer, as the
                                                               specification states.
12   Chains stitched by location began or ended on   medium    The first and last flop of every chain are      ``signoff`` clocks and port
     AXI port flops, which the divider's gate                  core flops clocked near the mean.               skew in func and shift, scan
     clocks 44 to 73 ps late at SS, outside the                                                                shift simulation
     port-register window.
===  ==============================================  ========  ==============================================  ==============================

The review recomputed the following and found no fault: the core area and
outline (243 x 152 um at 7,000 um2 of cells), the fit of the 197.8 x 84 um
tier beside a 45 um west strip, the pin counts per edge (154 north, 568
south at about 0.43 um pitch, 141 west), the port budgets after uncertainty
(686, 636, 521 and 1,187 ps), the five register edges of the lookup, the
12-cycle count from the acceptance of the last line, the pending-install
window at every offset, and hold at the macro inputs (about -18 ps at FF
with equal clocks, closed by about 30 ps of early macro clock within the
80 ps skew).

2 Second review
===============

Four decisions of the block specification change the plan, and they were
reviewed in the same way. Each case in the following table fails in the
plan and is fixed in the specification.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
S1   Five regions share a set and the program loops  high      No history. A miss is dropped only when its     test=directed (region evicted
     over them. Each refill evicts another region,             region is in a slot in use. Two copies of a     and needed again)
     and the evicted region's miss is dropped                  branch in two ways are allowed, the lowest way
     because the history of the last 16 completed              wins and a multi-hit is counted.
     regions holds it, so it is never refilled.
S2   The sweep and demand lookups both claimed the   high      The sweep owns every bank until it ends, and    test=resets, ``make model``
     banks. If lookups won every conflict, a core              lookups in that time are answered on schedule   (install and lookup pipeline)
     that looks up every cycle kept the sweep from             with no hit.
     ever ending. If the sweep skipped a row that a
     lookup held, that row stayed stale.
S3   A slot was reused while records of its old      high      A slot is released only after all four lines    test=directed, ``make model``
     region still needed its address, so region A's            are predecoded and the region's last record     (tag protocol)
     records were installed under region B's tag.              has entered a bank queue.
S4   A core reset alone reset the control port, and  high      ``rst_n`` cancels every outstanding AXI         test=resets
     the AXI master, outside that reset, waited for            transaction. The master is in the core's reset
     ever for a response that was lost.                        domain and discards and reissues them.
===  ==============================================  ========  ==============================================  ==============================

3 Later changes
===============

Five changes made after the first layouts and sign-off runs alter what is
seen at the ports or the rate of the block. Each was worked through against
the requirements and the specification in the same way. The following
table gives the case that called for each and the test or run that covers
it.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
L1   A transfer could complete at the first edge of  medium    Every ready and valid output is gated with the  bench check of cycle *a*\ +1
     a reset, because the ready and valid outputs              reset register of its domain, so no transfer    in every core reset
     were registers that still held their running              completes at an edge at which the logic behind  (test=resets, test=random,
     values in that cycle.                                     the port is in reset.                           test=return_off), four-state
                                                                                                               reset check, run s38
L2   Gating the AXI outputs with the core-clock      medium    The control domain takes the core reset into a  runs p4 and p5, sign-off
     reset register left 76 ps for that path, and              ``ctl_clk`` register before gating, so its      ``slack``
     the placed design missed timing by 58.6 ps.               outputs fall one ``ctl_clk`` edge later.
L3   With eight-record bank queues the dense case    medium    Bank queues of 16 records, with the pending     test=workload (dense phase),
     (four branches a line, a lookup every cycle)              compare moved into R1.                          test=conflict (queues driven
     ran at 3.56 records a cycle against four.                                                                 full), run q1
L4   Sign-off's structure check found 69 AXI input   low       A 32-bit SCRATCH register takes every data bit  test=axi, sign-off
     bits that nothing read, although every input              and strobe, and a misaligned access is refused  ``structure``
     that is present must be read.                             with SLVERR.
L5   The drop analysis read 13.4%, because a tier    high      The macros get M7 straps every 5.4 um, and M8   runs i1 to i3, sign-off
     macro could lie between two VDD straps of M7.             and M9 are denser and wider.                    ``ir``
===  ==============================================  ========  ==============================================  ==============================

4 Release 1.1 review
====================

The counter clear of release 1.1 (block specification, section 5) and its
ECO plan were reviewed before the ECO was run, apart from their design and
from the specification and the plan alone. The review worked the clear
edge by edge against events, reads and both resets, and the ECO step by
step against the frozen layout. The following table gives each finding
and what closed it.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
R1   The clear's control-reset edges were counted    high      The sentences count in ``clk`` edges. A clear   test=resets (first clear after
     in ``ctl_clk`` edges against the rest of the              that commits at *A* or earlier acts, one at     each reset, clear pending at
     documents, so the first clear after                       *A*\ +2 or later is discarded, and the first    *A* and at *A*\ +2)
     ``axi_aresetn`` was put at *B*\ +5, where no              clear after release is at *B*\ +6.
     write can commit, and the last effective one
     at *A*\ +1.
R2   The listed tests could not catch a clear one    high      Events in each of the cycles that end at        test=clear, with scratch RTL
     or two edges late: an event only in the                   *E*\ -1, *E* and *E*\ +1, reads loaded at       copies whose clear is one edge
     clearing cycle ends at 0 either way, and a                *E*\ -2, *E* and *E*\ +2, and ``CYCLES``        early or late
     read that meets the clear at its data                     compared exactly.
     handshake was loaded an edge earlier.
R3   The plan repaired after routing with nothing    high      Every filler leaves before the edit, the new    run e1 (sign-off ``frozen``,
     to route the repair's cells, and removed                  cells are legalized alone, a repair routes      ``routing``, ``placement``)
     fillers only where a new cell landed, so a                again, and the rows are refilled last. The
     repair buffer had no site.                                frozen placement item does not count fillers.
R4   Putting the clear into the reset pins of        medium    Each of the 512 counter registers, found by     sign-off ``equiv`` and
     logic that feeds only counters could touch the            unit and counted, gets an AND gate at D with    ``rtl``, gate-level
     counters' event logic, and a name query could             the inverted clear. A first edit on the reset   simulation of every run, run e1
     reach other counts of the design.                         pins missed setup by 205 ps, because the reset
                                                               sits at the start of the carry chains.
R5   The new load on the divider register also       medium    Every register output that the decode reads     run e1 (``ctl_phase``, gate
     delays the ``ctl_clk`` gate enable and the                goes through a buffer of its own on its         enable and AXI outputs before
     ``ctl_phase`` output, and hold through the                register, and the repair stage checks setup,    and after), ``make level-above``
     new logic was not checked.                                hold and slew through every new cell. Without
                                                               the buffers the AXI outputs lost 54 ps.
R6   A clear with ``COUNT_EN`` at 0, a clear of      medium    Added to the tests.                             test=clear
     counters without events and a write that sets
     ``COUNT_EN`` from 1 to 0 were not tested.
R7   A write response held back by ``axi_bready``    medium    Added to the tests.                             test=clear
     and two clearing writes back to back were not
     tested, and both depend on the response term
     of the decode.
R8   Writes that must not clear (strobe 4'b1110,     medium    Added to the tests. Both mutant draws run on    test=clear, sign-off
     misaligned, ``SCRATCH``, read-only) and the               the 1.1 RTL.                                    ``mutants``
     order of the write channels were not tested.
R9   The resynthesized reference was not proved      medium    The rtl check compares the layout netlist with  sign-off ``rtl``, ``gatesim``
     against the RTL, and the clear tests did not              the 1.1 RTL, and every bench run, the clear
     run on the layout netlist.                                tests too, runs on both netlists.
R10  The start rests on rebuilding release 1.0 bit   medium    The ECO stops when the checksums differ. The    run e1 (checksums matched)
     for bit, which a new tool version breaks.                 tool versions and the thread count are fixed
                                                               in the tools' notes and the Makefile.
R11  The signal table of the units lacked            low       Both signals are listed (block specification,   --
     ``count_clear`` and ``ctl_phase`` into the                section 8.2).
     counters.
R12  The scan shift simulation cannot exercise the   low       The gates lie on the functional D input of the  scan shift simulation of the
     clear, and an edit behind the scan mux would              scan flops, whose scan mux is inside the cell.  ECO netlist
     break shifting.
R13  The outline derivation gave a 16 um channel     low       The sections say which figure was planned and   --
     against 18 um built, and the macro clock                  which was built.
     30 ps early against 25 ps built.
===  ==============================================  ========  ==============================================  ==============================

One finding was not a fault of the change. The counters have no clock gate
(block specification, section 8.1), so a clear cannot be lost behind one.
The bench's own model was found to count multi-hits while ``LOOKUP_EN`` was
0, against section 4.7, and was corrected.

5 Release 1.2 review
====================

The spare-cell and decap plan of release 1.2 (block specification,
sections 9.4 and 9.5) was reviewed apart from its design, from the
specification and the plan alone, with the first spare map (31 clusters of
20 cells). The review worked five changes of function onto the map: a new
``CTRL`` bit that lets a miss to a tracked region allocate (closes, 63 ps
against 72 ps of slack), the macro hit winning over a pending record (fails
beyond 10 um), one write per bank under a new ``CTRL`` bit (fails beyond 12
to 14 um), a new 32-bit counter (cannot be made in metal) and
``MISS_TRACKED`` counting ``MISS_OFF`` as well (closes, 63 ps against
80 ps). The following table gives each finding and what closed it.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
S1   The installer clusters listed 46 and 51 ps of   high      The installer's arbitration gets clusters at a  run s14 spare map (12
     slack against the 63 ps that one gate costs               10 um pitch (44 ps at the worst distance,       installer clusters, 46 to 54 ps
     at the plan's worst distance, so a change of              against 46 to 54 ps of slack there), and        of slack)
     its arbitration closed only within 12 to 14               closure is read from the map per cluster.
     um.
S2   A new event counter needs 32 flip-flops, an     high      Counter changes are limited to a one-bit event  --
     incrementer and a read path spread over                   merged into an existing counter. A new counter
     clusters 100 um apart, so it cannot be made               or a multi-bit event is a base-layer change.
     in metal.
S3   Twelve kinds had one cell a cluster, so a       medium    Clusters of 26 cells, with four inverters and   run s14 (49 clusters, 1,274
     second cell of a kind came from the next                  two each of BUFx2, AOI22, AND2 and OR2. The     spares)
     cluster, 34 to 46 um away (93 to 120 ps                   map gives the distance to the next cluster.
     against 67 to 86 ps).
S4   The map did not follow the stated rule: a       medium    The rule as run is stated: a base point needs   run s14 spare map
     base point was dropped for having fewer than              a register within 20 um. The way-compare
     eight registers, and the way-compare                      registers joined the lookup group, which now
     registers of three bank channels had no                   has clusters in every channel. No register
     lookup cluster (99 to 104 ps against 86 ps).              lies near the tier's north-east corner.
S5   The recipe for a new register with an enable    medium    D = OR2(reset, AOI22(enable, data,              --
     had no reset, and the spare flip-flop has no              INV(enable), QN)), with QN as the bit, in one
     reset pin and only QN.                                    cluster.
S6   The ECO cleared only the spare's dont_touch,    medium    The ECO clears the dont_touch of the spare,     --
     but the tie net is dont_touch too, and the                its tie cell and its tie net, and routes the
     database refuses to disconnect a pin from a               tie net again.
     dont_touch net.
S7   Resizing was barred, but buffering, cloning,    medium    With ``ECO_METAL_ONLY`` the repair stage only   ``flow/eco`` (not run on the
     antenna diodes and refilling also change base             reports and stops on a miss, and the final      1.2 layout)
     layers.                                                   stage lays no filler. Antennas are mended by a
                                                               change of layer.
S8   The decap was said to be fixed, yet 1,034       medium    The plan names the lift around the routed       run s14 (``tools/route_repair.tcl``
     cells left in the routed repair, and the kit              repair and says that no later step, ECOs        log)
     classes decap as filler, which any filler                 included, removes filler.
     removal deletes.
S9   The decap had no capacitance figure, no         medium    An estimate of 0.1 fF a fin (70 pF) is given    --
     target and no check, and sits along three                 as such, with no target, and the plan says
     bands only.                                               that nothing checks its effect.
S10  Five clusters lie in the crossbar band at 112%  medium    The plan says that an ECO there takes a detour  --
     of routing use, and the congestion figure was             into its wire estimate. Decap adds no routing
     taken before the decap.                                   demand, having no signal pin.
S11  The control clusters showed 80 to 84 ps, not    medium    Corrected. A path between the two domains has   --
     hundreds, because the counters run on                     one core period.
     ``clk``.
S12  "Hold only gains" holds for an inserted gate,   low       A new connection is a new hold check. The       sign-off ``slack`` of any ECO
     not for a new connection.                                 clusters have two BUFx2 each.
S13  No latch is spared, so a metal-only ECO         low       A ``ctl_clk`` flip-flop goes only between two   --
     cannot add a lockup latch.                                control flip-flops of a chain.
S14  XOR2 and XNOR2 take 34 to 38 ps at SS, not 20   low       Corrected.                                      --
     to 30.
S15  The overflow sentence mixed a count of edges    low       Corrected. The equal setup and hold figures of  --
     with a share of the die, decap was counted in             one cluster were checked and are two different
     sites, and one cluster's setup and hold were              registers.
     equal.
===  ==============================================  ========  ==============================================  ==============================

The review also recomputed and found sound the wire cost, the grid-pitch
argument, the counts and areas of the first map, the one tie cell for each
spare, the spare flip-flops' polarity in a chain and their freedom from
dont_touch for the clock tree.


6 Release 1.3 review
====================

The ECO plan of release 1.3 (``doc/eco_1_3.rst``) was reviewed apart from
its design, from the interface definition, the block specification and
the plan alone, before any detailed routing. The review confirmed the two
timing misses that the plan gives and found the points of the following
table. It found sound the edge at which a new value is first used, hold on
the crossing from ``ctl_clk`` to ``clk``, the ``ctl_clk`` setup paths
(also at the ``clk`` rate in reset), each reset alone and the sweep, the
kill and mask logic, the popcount for 0 to 4 returns, a waiting group, the
slot release, the spare counts by kind and cluster, and the new
flip-flop's place in chain 4.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
R1   The discarded-return count is gated by          high      None in metal. Three attempts (ECO plan,        runs e3 (edit at global route,
     ``group_enqueue``, which arrives about 880 ps             section 7): remapped, -551.7 ps; the event      -581.5 ps) and the attempts'
     after the clock, while REC_OFF's adder needs              registered a cycle later closes at +133.5 ps    estimates
     its event by 630 ps: about -373 ps by hand,               but shifts what the counters show, against the
     -543.6 ps in the plan.                                    interface definition, section 7.4. Open in
                                                               signoff/pending with the base-layer change of
                                                               the plan, section 8.
R2   Two spare gates in series on the room check     high      None in metal. Attempt 2 kept the root gates    run e3 (-112.4 ps at global
     cost about 88 ps against 46.4 ps of slack at              driving and read -116.8 ps. The base-layer      route)
     c37 to c40, and an OAI21x1 takes over from x2             change gives each lane's root gate the kill as
     to x6 drivers.                                            a third input.
R3   The proof holds scan_en at 0 and the RTL has    medium    The chain file is written anew from the patch,  make eco13-scan: 16 passed,
     no chains, so a chain 4 left through the old              and the scan shift simulation runs all 16       chain 4 of 639 flip-flops;
     link into ctrl[1] would pass both.                        chains of the patched netlist (make             unpatched: chain 4 fails (135 errors)
                                                               eco13-scan), which fails on the unpatched
                                                               netlist.
R4   The bit's AOI22 sits in c01 and its flip-flop   medium    Listed as a weakness of the mapping. The D      --
     in c03, which makes two 57 um nets driven by              path holds +1,538 ps on ctl_clk, and the QN
     x1 cells, one of them missing from the long-              net is buffered twice at the flop. Not
     net table.                                                remapped, since the change does not close
                                                               elsewhere.
R5   The spare map in the block specification is     medium    The spare map of the s18 build equals the       run s18 spare map views
     that of run s14, the plan's layout that of run            table row for row, which the specification now
     s18.                                                      says. The frozen start is the layout make
                                                               builds from the tree, DEF checksum 99dca53f.
R6   The OR merge into ``ev_rec_off`` gives 6 for    medium    ``group_enqueue`` holds INSTALL_EN, so the      eco13-points targeted vectors
     four records with two returns if the count                count is zero whenever the old event is not; a  (returns with INSTALL_EN 0,
     were not zero with INSTALL_EN 0; four returns             group of four returns needs no room and is      four returns), equivalence run
     must still be accepted.                                   accepted. Stated in the plan, section 2.
R7   The wire column gives 160 to 184 um for x1      medium    The column is the span of the nets joined,      --
     gate inputs of lanes 0 and 1, further than the            existing loads included, not new wire; the
     80 to 100 um that made lanes 2 and 3 use                  plan now says so. The new wire of each spare
     buffers.                                                  is its nearest pin distance.
R8   Antennas on long new nets into x1 inputs are    medium    Not run: no detailed route was started, so no   --
     not addressed.                                            antenna check could judge the new wires.
                                                               Listed open.
R9   The placement estimate is 60 ps off the sign-   medium    The edit stage timed the patch on global        run e3
     off on the unpatched layout, without detours              routes (-581.5 and -112.4 ps against +22.4
     in the crossbar band, and hold is one figure.             unpatched, hold 12.3 ps). Detailed routing was
                                                               not started, since the change misses by
                                                               hundreds of ps.
R10  The text gave OAI21(kill, type[0], valid),      low       Corrected in the plan: kill_n = NAND3,          eco13-points simulation and
     which drops type 2 records, and left the                  write_data[5] in true polarity, both resets     equivalence run
     polarity of write_data[5], the core reset of              set the control reset register, the flop on a
     the bit and the flop's clock unstated.                    ctl_clk leaf.
R11  The plan keeps the tie cells' dont_touch,       low       The tie cells do not change, so the             --
     where the block specification, section 9.4,               specification now clears only the spare's and
     clears it.                                                its tie net's dont_touch.
R12  About 170 ps of the -543.6 ps is not            low       The endpoints (count[320] to [351], the gate    --
     explained, the failing endpoints are not                  enables and queue_count) and the four data-
     named, and four pins take three OR2 outputs.              select pins are named. The placement estimate
                                                               counts the adder's carry chain after the
                                                               event, which the hand figure leaves out.
===  ==============================================  ========  ==============================================  ==============================

7 Release 1.3 base-layer review
===============================

The base-layer change of release 1.3 (ECO plan, sections 8 and 9) was
reviewed apart from its design, from the interface definition, the block
specification and the plan alone, before the ECO was routed. The review
modelled the carry-select of ``REC_OFF`` bit by bit, which gave count +
returns modulo 2^32 from every start of 0xFFFF_FFF8 to 0xFFFF_FFFF, from 4
to 7 and from 200,000 random starts, with 1 to 4 returns. It found sound
each reset alone with ``RETURN_OFF`` set, a core reset and a discard in
one cycle, a clear in the cycle before the clearing edge, a waiting group,
``INSTALL_EN`` 0 with ``RETURN_OFF`` 1, the four transitions of the two
bits in one write, the flip-flop's polarity and read-back, the type
decode, and the popcount. Its findings are given in the following table.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
R1   The plan's own figures leave the installer's    high      Confirmed. The routed ECO misses setup at SS    sign-off slack (run s22), the
     gate enables about 42 ps short, and repair                by 24.1 ps on 48 enables and queue counts.      run records of e4 and e5;
     may size only new cells.                                  Three attempts are recorded (ECO plan,          release 1.3.1 meets setup at
                                                               section 9.6). Release 1.3.1 swaps cells of      SS with +47.9 ps (run s24)
                                                               those paths to faster flavors (section 10).
R2   The select's control was undefined, the named   medium    The plan now gives take = ``group_enqueue`` &   test=return_off (clear at the
     enable is high when the counters hold, and                ~hold, keep = ~take, and the upper selects      edges K-1, K and K+1 of a
     keep had no function. Counter 10's clock was              with the carry and its complement, one term     discard), faults
     not stated.                                               of each gate 1. The counters have no clock      r13_enter_on_accept and
                                                               gate.                                           r13_enter_on_valid;
                                                                                                               test=return_off (COUNT_EN 0
                                                                                                               with discards)
R3   The split of each lane's loads cited a rule     medium    The plan states the rule of the metal-only      equivalence with the release
     that section 1 does not hold; the INSTALL_EN              patch, and that the INSTALL_EN event and the    1.3 RTL; the function check of
     event or the ring pointer on the masked side              ring pointer read ``group_count`` and           make r13-function-check; faults
     would count or read a return twice.                       ``group_accept``, not the lane valids.          r13_kill_load_only and
                                                                                                               r13_returns_need_room
R4   ``group_enqueue`` was undefined for a group     medium    Stated: it needs every bank to fit, which a     test=return_off (groups of 1
     of returns alone, and the AND4's valid had no             group with no kept record does. The AND4 takes  to 4 returns alone)
     polarity.                                                 the raw valid in high polarity.
R5   The proof against the RTL with the structure    medium    The routed netlist is also simulated beside     make r13-function-check (PASS,
     patch is circular, and the wrap cannot be                 the synthesized function-only RTL of the        no endpoint differs); make
     reached at the ports.                                     metal-only attempt. The bench runs on the       r13-counter-proof, which
                                                               routed netlist. The wrap is proved on the       catches fault
                                                               counters' RTL (verification plan, section 9).   r13_increment_top_bit
R6   Removing the fillers also removes the decap,    medium    Confirmed: the first edit removed all 19,486    edit report (decap removed and
     which the kit's LEF gives the class of a                  decap cells. Only filler masters are removed    its capacitance), frozen check
     filler.                                                   now, and decap only under a new cell that
                                                               found no site near its start, counted with its
                                                               capacitance.
R7   Whole changed nets are torn up in the           low       Accepted. The figure is the sign-off timing     sign-off slack and drc
     crowded crossbar band.                                    after detailed routing.
R8   The adder's polarity and the prefix's scope     low       Each bit's equation is given, with the prefix   equivalence; test=return_off
     were open; a prefix over bits 0 to k-1                    over bits 3 to k-1 of QN.                       carries from 7, 127 and 255
     gives 0xC + 4 = 0x8.
R9   The crossing from ``ctl_clk`` had no figures    low       No multicycle path: the crossing is timed in    sign-off slack, setup at SS and
     and the interface definition, section 7.3,                one core period. The interface definition,      hold at FF
     read looser than 8.6.                                     section 7.3, now points to 8.6 for the edge.
R10  No itemized cell count against the goal.        low       The plan gives the cells by part, and the       goals of the ECO configuration
                                                               goals bound added and removed cells.
R11  Two wordings hid a function.                    low       Reworded in the plan, section 9.3.              --
===  ==============================================  ========  ==============================================  ==============================

8 Release 1.4 floorplan review
==============================

The floorplan and congestion plan of release 1.4 was read by a reviewer
new to the block before its first layout, with the routed release 1.2
layout, its congestion report and the macros' views at hand. The review
measured its findings on that layout. Its findings are given in the
following table, with the run that answers each (release 1.4 run record,
runs g1 to g14).

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
F1   All 808 overflowing gcells of the tier lie      high      The plan names M6 over the macros as the        g1 to g3 and g11 (overflow
     over macros, none in the channels, so the                 cause, and channel padding is dropped. The      map by run)
     plan's channel padding aims where nothing                 columns were then traced to the macros' pin
     overflows.                                                edges, where a 40% density strip cleared
                                                               them.
F2   The plan's band figures miscounted: 120         medium    The table of the plan was redone by macro and   plan, section 1
     gcells lie over buffer 1 itself, none in its              band, with tracks and gcells kept apart.
     pair channel, and the overflow is 1,163
     tracks on 1,152 edges.
F3   Buffers side by side in the middle form a 70    high      The move was not taken first. Run g5 placed     g5 (1,121 tracks), g10, g12
     um block that only M6 crosses, and leave no               the pairs under slices 1 and 2 and crowded
     rows for the lane logic between the pairs.                the middle. The pairs stay at the slice
                                                               boundaries.
F4   The read path gains about 29 um, 15 to 25 ps,   high      Release 1.4 is laid out anew from the RTL, so   g1 and g11 flow timing; the
     not the 70 ps that release 1.3's miss needs.              its repair builds these paths afresh. Run g1    sign-off slack of g11
                                                               ended at +41.6 ps by the flow's timing on the
                                                               1.2 floorplan, with no buffer move.
F5   The south band has no room for the cells        high      The buffers moved down 5.4 um only (band        g3, g11 utilization and port
     under a new buffer footprint, and a third of              14.04 um), about 420 cells. The ``l2_fill``     paths in the sign-off slack
     the ``l2_fill`` pins lie under it.                        port paths are judged by the sign-off.
F6   Other paths at the buffers (write side, queue   medium    The sign-off's slack check reports every        sign-off slack of g11 (worst
     load, queue to tier, hold at the macros) are              group; the run record gives the worst paths.    paths in the run record)
     not assessed.
F7   The buffers' dense grid fixed their drop; M6    high      Confirmed. With the buffer M6 at 5.4 um the     g6 (ir, VSS 2.05%); the
     at 5.4 um there breaks it.                                drop on VSS reached 2.05% at buffer 1 (run      sign-off ir of g11
                                                               g6). The buffers keep the dense grid; only
                                                               the tier's M6 moves to 5.4 um.
F8   Halving the tier M6 straps gives back about     medium    Confirmed in part: g2 cut M6 overflow from      g2, g11
     20% of M6, and most overflowing tier gcells               850 to 488 tracks. The rest went with the
     are not in strap rows.                                    pin-edge density strip (g11).
F9   M2 and M4 overflow is small, so a wider band    medium    Band 14.04 um gave 509 tracks against 676;      g3, g6, g13
     aimed at them gains little.                               19.44 um gave no more (g6, g13).
F10  A buffer spacing of 37 to 51 um would leave     low       The pairs stay at the slice boundaries, so no   g11 taps in the sign-off
     rows of under 14 um beside the buffers.                   new short rows arise.
F11  The acceptance gate relies on the flow's        low       Setup is judged by the sign-off's slack; drop,  g11 sign-off
     timing, 6 to 13 ps off the sign-off's, and                taps and port slack are in the sign-off.
     leaves out drop, taps and port slack.
===  ==============================================  ========  ==============================================  ==============================

9 Release 1.5 speed-grade review
================================

The 1 GHz speed-grade plan was read by a reviewer new to it before the
grade's layout was taken as a candidate, with the gap of run t1, the
first 1 GHz layout (run h2) and its sign-off slack at hand. The review
timed h2 at SS and FF on the sign-off's parasitics, ran the SLVT share
check and the sign-off's drop check on it, and found no fault that fails
h2. Its findings are given in the following table, with the run that
answers each (1 GHz run record, runs h1 to h3).

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
H1   The plan called the clock-gate enables          medium    The plan's row now names the gate's early       sign-off slack of h2 and h3
     balanced. A gate's clock pin arrives 155 to               clock as the cause and the enable logic as      (worst setup path at the fill
     159 ps before the reference register's, and               the flavor step's reach. No gate changes        gate)
     h2's worst path ends at the fill gate's                   cell, because repair may not use one.
     enable (+39.9 ps), out of the flavor step's
     reach.
H2   The 10% macro derate acts on cell delays, not   medium    None in the constraints: the grade keeps the    sign-off slack of h3 at FF
     on the macros' own checks. With it on the                 derate of the 900 MHz block, as the grade's
     50 ps hold check, region buffer 2's                       definition requires. The plan names the
     ``wdata_in[39]`` at FF falls from +17.5 to                write-side hold at the region buffers and
     +12.5 ps.                                                 the margin under that derate.
H3   The plan said the chip keeps release 1.4's      medium    The plan and the integration notes state the    frozen check (pins, pin order,
     abstract, but the grade's LEF adds ``SLVTN``              LEF difference, as for release 1.3.1. No LEF    outline) and the LEF compared
     and ``SLVTP`` obstructions over the block.                flavor check was added.                         with ``cmp`` in run h3
H4   The crossing hazard rested on +338 ps, but      medium    The plan names the tightest crossing in each    sign-off slack of h3; gap
     ``u_ctl_regs.ctrl[0]`` into                               direction. The gap report keeps crossings in    report unchanged
     ``u_counters.count[127]`` has +112.6 ps at                the unit groups.
     SS in one core period.
H5   Skew in the clk domain is 67.8 ps on h2         low       Recorded in the plan, with the 12 ps left for   own clock report of h3
     against 52.4 ps in release 1.4, so little                 any later use of skew.
     room is left under 80 ps.
H6   Gap figures: one failing macro read starts at   low       Corrected in the plan, section 3.               run t1 record
     region buffer 1, the 64 gates total
     -2,637.1 ps (61 from buffer 2), and the
     ``l2_req_ready`` loss is the period's 111 ps
     less the budget's 55 ps, not the budget.
H7   The tier macro adder of 1.78 mW assumed         low       1.75 mW, the 900 MHz rule (4.44 mW less one     sign-off power and the macro
     2.67 mW a clock pin, where the Liberty gives              clock pin) with the Liberty's figure. The       power goal of h3
     2.69 mW. The analysis carries 96 mW of                    drop analysis stays pessimistic.
     macro power against the 80.0 mW goal.
H8   The flavor step swapped 32 hold buffers RVT     low       Hold buffers are left out of the step.          flavor reports of h3, sign-off
     to LVT, a chain of three in one round, each                                                               hold at FF
     judged on its hold before the round (all
     kept +25.8 ps or more at FF).
H9   The plan quoted the repair aim of 14 ps as      low       The plan quotes the sign-off figure.            sign-off slack of h3
     hold on the routed wires; sign-off gives
     +13.9 ps at FF on h2.
H10  The flavor report of global routing was         low       The title takes the stage from the hook.        flavor reports of h3
     titled as the clock-tree stage's.
===  ==============================================  ========  ==============================================  ==============================

10 Release 1.6 derivative review
================================

The floorplan plan of the area-reduced derivative (derivative plan) was
read against the requirements, the derivative's limits and release
1.4's floorplan scripts and run records. The first four findings were
raised on the architecture plan's section on derivatives, before the
floorplan plan was written. The second reading was made by a reviewer
new to the plan, who was given it before trial c1, and its findings came
back after trials c1 to c3 had run (run record, runs c1 to c3), so the
trials were not held for it. That reading recomputed the outline, the
pins, the cuts and the tier against the plan, and read the trials' guides,
flow drop report and clock report. Its findings are given in the
following table with the run that answers each.

===  ==============================================  ========  ==============================================  ==============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
C1   Under the tier 44 um remain. A region buffer    high      The plan counts the wires across each cut       cut counts of release 1.4 and
     (28 um) and the crossbar band (14 um) placed              before any trial and moves the buffers out of   c2 (plan, section 5);
     there as in release 1.4 leave 1 to 2 um, and              the span under the tier, to the south-west      overflow by layer of runs c1
     a cut through a buffer offers 1,020 to 1,070              corner.                                         to c3
     tracks against the 1,360 to 1,460 wires that
     run o2 counted.
C2   An RTL change for a path the outline cannot     high      The RTL does not change. Synthesis of the       netlist checksum in the
     close would move both signed-off layouts and              derivative must give release 1.4's netlist      derivative's synthesis step;
     break the byte-equal netlist.                             byte for byte, or the flow stops.               record checks of releases 1.4
                                                                                                               and 1.5 in make signoff
C3   A review placed after the floorplan trials.     medium    The plan was given to its reviewer before the   this section (the findings
                                                               first trial. Its findings arrived after trials  arrived after trials c1 to
                                                               c1 to c3, and each is answered by the layout    c3, which were not held)
                                                               that follows them.
C4   A core at 1.6:1 gives a die of 1.579:1, and     medium    The die is 1.600:1 (511 rows of 4,136 sites,    target check and utilization
     the own checks' windows are the 52% block's.              32,394 um2). The own checks read their windows  check of the derivative's
                                                               from the configuration (56 to 64% starting,     build
                                                               72% placed).
D1   The plan gave the cut through a buffer pair     high      The plan counts a cut through a buffer as the   guides of c2 across x = 63.4
     1,130 tracks, but a line through a buffer                 band above it and M6 over it (850), and names   um; overflow by layer of the
     crosses only the band above it (570) and M6               the eastern buffer as the tightest cut.         chosen layout (open, README)
     over it (280). c2 counts 806 nets at x = 63.4
     um, 95% of 850, where c1 and c2 overflowed.
D2   The drop analysis charges each buffer its       high      The plan gives the buffers' Liberty power and   sign-off power and drop checks
     Liberty clock power (19.4 mW for the four in              the bump rows. The drop is judged on every      on the chosen layout
     the corner), the lowest VSS bump row lies at              routed trial, and the corner's grid is set
     y = 40 um above them, and c2 thins the M6                 from that check.
     straps and band stacks over them. The flow's
     own drop on c2 read 5.78% VDD and 5.68% VSS.
D3   c2's clk domain skew is 83.0 ps at SS: the      high      The macro clock pins of the derivative are      own clock report at SS and FF
     corner's region buffers arrive at 226.9 ps                built 15 ps early in place of 25 ps             of the chosen layout
     against 309.9 ps for the latest core flop.                (``MACRO_CLOCK_EARLY``), a setting of the
                                                               derivative alone.
D4   The plan gave a 58 to 62% window and a 70%      medium    The plan and the configuration both use 56 to   target check of the
     ceiling, the configuration 56 to 64% and 72%.             64% and 72%, the block's rule of 4 and 8        derivative's build
                                                               points about the new target.
D5   c2 was taken without the review, and the plan   medium    The plan's grid section names the grid that     this section; plan section 6
     still described the dense buffer grid.                    the chosen layout uses.
D6   The plan called the die the smallest on the     low       Reworded: the grid point nearest 60% at 1.6:1,  none (document text)
     grid that meets the targets (510 rows also                the locked limit's own derivation. The
     pass), and the farthest buffer clock pin                  farthest clock pin is given as 218 um.
     lies 218 um from the clock pin, not 250 um.
===  ==============================================  ========  ==============================================  ==============================
