.. ===========================================================================
.. eco_1_3.rst : release 1.3 ECO plan, RETURN_OFF in metal and all layers
.. ===========================================================================

========================================
Release 1.3 ECO plan: CTRL.RETURN_OFF
========================================

Release 1.3 adds ``CTRL[5]`` ``RETURN_OFF`` (interface definition,
sections 7.3 and 8.6) to the routed release 1.2 layout from its spare
cells, in the metal layers alone. The RTL change is
``eco/release_1_3_rtl.patch``. Its function on the routed netlist is a new
control bit with its read-back, a per-lane mask of the installer's valid
terms where they enter the rank, room and queue load, and a count of the
discarded returns into ``REC_OFF``. The figures are those of the netlist patch
built by ``eco/eco_points.py`` on the release 1.2 layout as ``make``
builds it from the tree (routed DEF checksum ``99dca53f``, that of runs
s16 and s18), whose spare map equals that of block specification,
section 9.4, row for row.

Sections 1 to 7 give the metal-only attempt, which does not close.
Sections 8 and 9 give release 1.3 as built, an all-layer ECO that adds
new cells on the same points.

1 Points of the release 1.2 netlist
===================================

A second synthesis of the patched RTL maps the whole installer anew
(``make eco13-compare`` lists 4,879 gates that differ), so the points are
found by function instead. ``eco/eco_points.py`` simulates the routed
netlist on random words from the named registers and the region buffers'
read pins, and matches each net's signature against the functions of the
release 1.2 RTL. The nets that the change joins are given in the following
table.

===================  ===============================  ===============================================
Point                Net                              Function
===================  ===============================  ===============================================
CTRL write           ``u_ctl_regs._0556_``            write of ``ctrl[3:0]``, low in control reset
CTRL hold            ``u_ctl_regs._0557_``            hold of ``ctrl[3:0]``, low in control reset
Write data, bit 5    ``u_ctl_regs._0532_``            ``write_data[5]`` in true polarity
Read load            ``u_ctl_regs._0131_``            read data load of an aligned address
CTRL read            ``u_ctl_regs._0129_``            ``read_word`` is ``CTRL``
Read data, bit 5     ``u_ctl_regs._0229_``            complement of ``axi_rdata[5]``'s next state
Scan link            ``_00578_``                      QN of ``ctrl[0]``, scan input of ``ctrl[1]``
Record type          12 nets, such as ``_08259_``     ``rb_rdata[lane][42:40]`` at the region buffers
Lane valid           ``_08858_``, ``_08827_``,        ``lane_valid`` of lanes 0 to 3, install side,
                     ``_08840_``, ``_08853_``         low active
Group enters         ``u_installer._00775_``          ``group_enqueue``, which holds ``INSTALL_EN``
REC_OFF event        ``u_counters._1398_``,           ``ev_rec_off[2:0]`` at the counter's adder
                     ``._1402_``, ``._1408_``
===================  ===============================  ===============================================

Each lane's valid function has separate nets for the completion into the
tracker (``rec_done_valid``) and for the install side, so the mask moves
the install side's loads alone. Synthesis also built lanes 1 to 3's order
terms into the queue's data select without the valid nets, so those four
pins take the mask as well.

2 Gates
=======

The new bit is the spare SDFHx1 ``spare_c03_flop_1``, whose clock pin is
on a leaf of ``ctl_clk`` (spare list view), with D = AOI22(write,
``write_data[5]``, hold, QN). The existing write and hold terms of
``ctrl[3:0]`` are both low while the control domain's reset register is
set, which a control reset and a core reset both set, so they stand in for
the OR2 and INV of the recipe of the block specification, section 9.4,
and the bit resets to 0 with ``CTRL`` in either reset. QN drives a BUFx2 towards the
control port and a BUFx4f towards the installer. A CTRL read takes the bit
through NAND3 and NAND2 into the next state of ``axi_rdata[5]``.

In each lane, kill_n = NAND3(``RETURN_OFF``, type[2], type[1]), and the
lane's install-side valid net (low active) is driven by OAI21(kill_n,
type[0], valid), which is low only for a valid record that is not a
return under ``RETURN_OFF``. Its former driver keeps the completion
loads. Region buffers 2 and 3 lie 80 to 100 um east of
the lane logic, so their type[2:1] are decoded at the buffers and driven
across by BUFx4f spares. The count of discarded returns is a four-input
popcount of NOR3 terms, gated by ``group_enqueue``, and joins the three
``ev_rec_off`` nets by AND2 and NAND2 as an OR. The old event is non-zero
only with ``INSTALL_EN`` 0, and ``group_enqueue`` holds ``INSTALL_EN``, so
the two are never non-zero together. A group of four returns needs no
room, so its room check passes and it is accepted, counting four.

The change takes 46 spares, given in the following table with the
distance from each to the farthest pin of the nets that it joins
(Manhattan, from the routed DEF). For a spare that taps an existing net,
such as a type bit that already runs 160 um to its loads, that is the
net's span, not new wire.

=======================  ======  ========  ================================  =========  ==================================================
Spare                    Kind    Cluster   Output net                        Wire, um   Role
=======================  ======  ========  ================================  =========  ==================================================
``spare_c03_flop_1``     flop    c03       ``eco13_return_off``              57.0       CTRL.RETURN_OFF, QN is the bit
``spare_c03_buf2_0``     buf2    c03       ``eco13_return_off_control``      54.5       RETURN_OFF to the control port
``spare_c01_aoi22_1``    aoi22   c01       ``eco13_return_off_next``         57.0       write or hold, low in reset
``spare_c05_nand3_0``    nand3   c05       ``eco13_read_return_off_n``       35.4       CTRL read of bit 5, low active
``spare_c05_nand2_0``    nand2   c05       ``eco13_rdata5_next``             12.8       axi_rdata[5] next state
``spare_c03_buf_0``      buf     c03       ``eco13_return_off_installer``    62.9       RETURN_OFF towards the installer
``spare_c39_buf_0``      buf     c39       ``eco13_return_off_lanes``        62.9       RETURN_OFF among the lanes
``spare_c37_nand3_0``    nand3   c37       ``eco13_lane0_kill_n``            183.7      lane 0 return under RETURN_OFF, without type[0]
``spare_c37_oai21_0``    oai21   c37       ``_08858_``                       176.5      lane 0 kept, low active
``spare_c37_nor3_0``     nor3    c37       ``eco13_lane0_discarded``         176.9      lane 0 return discarded
``spare_c40_nand3_0``    nand3   c40       ``eco13_lane1_kill_n``            163.1      lane 1 return under RETURN_OFF, without type[0]
``spare_c39_oai21_0``    oai21   c39       ``_08827_``                       160.6      lane 1 kept, low active
``spare_c29_inv_2``      inv     c29       ``eco13_lane1_kept``              29.1       lane 1 kept
``spare_c39_nor3_0``     nor3    c39       ``eco13_lane1_discarded``         160.4      lane 1 return discarded
``spare_c43_and2_0``     and2    c43       ``eco13_lane2_type_high``         144.3      lane 2 type[2:1] both 1, at the buffer
``spare_c43_buf_0``      buf     c43       ``eco13_lane2_type_high_far``     90.7       lane 2 type[2:1] across
``spare_c29_nand2_0``    nand2   c29       ``eco13_lane2_kill_n``            90.7       lane 2 return under RETURN_OFF, without type[0]
``spare_c29_oai21_0``    oai21   c29       ``_08840_``                       158.3      lane 2 kept, low active
``spare_c29_inv_0``      inv     c29       ``_08882_``                       14.5       lane 2 kept
``spare_c29_nor3_0``     nor3    c29       ``eco13_lane2_discarded``         155.6      lane 2 return discarded
``spare_c43_and2_1``     and2    c43       ``eco13_lane3_type_high``         94.4       lane 3 type[2:1] both 1, at the buffer
``spare_c42_buf_0``      buf     c42       ``eco13_lane3_type_high_far``     68.5       lane 3 type[2:1] across
``spare_c19_nand2_0``    nand2   c19       ``eco13_lane3_kill_n``            68.5       lane 3 return under RETURN_OFF, without type[0]
``spare_c19_oai21_0``    oai21   c19       ``_08853_``                       129.5      lane 3 kept, low active
``spare_c31_inv_0``      inv     c31       ``eco13_lane3_kept``              23.0       lane 3 kept
``spare_c19_nor3_0``     nor3    c19       ``eco13_lane3_discarded``         126.6      lane 3 return discarded
``spare_c39_nor2_0``     nor2    c39       ``eco13_lane1_kill``              161.8      lane 1 return under RETURN_OFF
``spare_c39_or2_1``      or2     c39       ``eco13_lane1_term_or_kill``      9.7        lane 1 term of the data select
``spare_c29_nor2_0``     nor2    c29       ``eco13_lane2_kill``              156.4      lane 2 return under RETURN_OFF
``spare_c29_or2_0``      or2     c29       ``eco13_lane2_term_or_kill``      35.7       lane 2 term of the data select
``spare_c19_nor2_1``     nor2    c19       ``eco13_lane3_kill``              128.3      lane 3 return under RETURN_OFF
``spare_c19_or2_1``      or2     c19       ``eco13_lane3_term_or_kill``      34.2       lane 3 term of the data select
``spare_c39_xnor2_0``    xnor2   c39       ``eco13_pair0_sum_n``             15.6       lanes 0 and 1, sum bit low active
``spare_c40_xnor2_0``    xnor2   c40       ``eco13_pair1_sum_n``             33.8       lanes 2 and 3, sum bit low active
``spare_c30_and2_0``     and2    c30       ``eco13_pair0_carry``             30.6       lanes 0 and 1, carry
``spare_c39_and2_1``     and2    c39       ``eco13_pair1_carry``             34.6       lanes 2 and 3, carry
``spare_c30_xor2_0``     xor2    c30       ``eco13_count0``                  15.3       count bit 0
``spare_c39_nor2_1``     nor2    c39       ``eco13_count_carry``             14.9       carry of the two sum bits
``spare_c39_xor2_0``     xor2    c39       ``eco13_count1_part``             14.1       one pair carry
``spare_c30_nand2_0``    nand2   c30       ``eco13_count0_gated_n``          20.6       bit 0 when the group enters
``spare_c30_oai21_0``    oai21   c30       ``eco13_count1_gated_n``          22.4       bit 1 when the group enters
``spare_c39_nand3_0``    nand3   c39       ``eco13_count2_gated_n``          22.6       bit 2 when the group enters
``spare_c38_and2_0``     and2    c38       ``u_counters._1398_``             53.5       ev_rec_off[0] with returns, low active
``spare_c38_inv_0``      inv     c38       ``eco13_ev_rec_off1_n``           3.2        ev_rec_off[1] low active
``spare_c38_nand2_1``    nand2   c38       ``u_counters._1402_``             52.2       ev_rec_off[1] with returns
``spare_c38_and2_1``     and2    c38       ``u_counters._1408_``             54.2       ev_rec_off[2] with returns, low active
=======================  ======  ========  ================================  =========  ==================================================

By kind they are 6 AND2, 1 AOI22, 4 BUFx4f, 1 BUFx2, 1 SDFHx1, 4 INV, 5
NAND2, 4 NAND3, 4 NOR2, 4 NOR3, 5 OAI21, 3 OR2, 2 XNOR2 and 2 XOR2, from
13 clusters (c01, c03, c05, c19, c29 to c31, c37 to c40, c42, c43). The
minimum is one kill and one masking gate a lane. The rest are forced by
the synthesized structure: three inverters for high-active copies of the
valid terms, six gates for the data-select terms (three NOR2 and three
OR2, whose outputs take the four pins ``u_installer._15636_``,
``._15658_``, ``._15653_`` and ``remap11878``), four for the far lanes'
drive and 18 for the 3-bit count.

Every spare input that the change uses leaves its tie net. The tie cell
then drives the remaining inputs, or nothing, and stays in place. The
dont_touch of the 46 spares and of their tie nets is cleared, and no
other, since the tie cells do not change.
Twenty-two pins of existing cells move to new nets, and the inverter
``u_ctl_regs._0844_`` is left without a load.

``doc/images/menkib_rpf_eco13_spares.png`` draws the used spares in red
over the edit stage's DEF, with the other spares in black and each of the
81 nets whose pins change as a rectilinear spanning tree over its cells in
blue, 3,969 um in all (``make eco13-picture``, ``eco/eco_picture.py``,
run s20).

3 Scan
======

The new flip-flop joins chain 4 between ``ctrl[0]`` and ``ctrl[1]``, both
on ``ctl_clk``: its SI takes ``ctrl[0]``'s QN, ``ctrl[1]``'s SI moves to
the bit's buffered QN, and its SE joins the scan enable of ``ctrl[3:0]``.
Chain 4 grows from 638 flip-flops and one lockup latch to 639 flip-flops
and the latch, and its data inverts once more, since the SDFHx1 gives only
QN. The chain file of the layout is written anew with it (``make
eco13-scan``), and the scan shift simulation of the patched netlist passes
all 16 chains, where the unpatched netlist fails chain 4.

4 Long nets
===========

The following nets are new, or newly driven by a spare, and longer than
40 um (half perimeter of their pins).

==============================  ==========  ============================
Net                             Length, um  Driver
==============================  ==========  ============================
``eco13_lane2_type_high_far``   90.7        BUFx4f, c43
``eco13_lane3_type_high_far``   68.5        BUFx4f, c42
``eco13_return_off_installer``  62.9        BUFx4f, c03
``eco13_return_off_next``       57.0        AOI22x1, c01 (``ctl_clk``)
``eco13_return_off_control``    56.2        BUFx2, c03
``eco13_lane2_valid_n``         55.2        existing root gate
``u_counters._1408_``           54.2        AND2x2, c38
``u_counters._1398_``           53.5        AND2x2, c38
``u_counters._1402_``           52.2        NAND2x1, c38
``eco13_return_off_lanes``      50.1        BUFx4f, c39
==============================  ==========  ============================

The lane 2 and 3 type nets and the branch of ``RETURN_OFF`` among the
lanes cross the installer's crossbar band, which global routing puts at
up to 112% of its capacity, so the router may take them longer than the
table gives.

5 Proof
=======

``eco/eco_points_check.py`` simulated the patched netlist against the
synthesized release 1.3 netlist, registers matched by name and the spare
flip-flop matched to ``u_ctl_regs.return_off`` with its state inverted,
at 12,224 endpoints (every register's next state, clock-gate enable,
macro input and output port), with ``scan_en`` at 0. No endpoint differed
on 131,072 random vectors or on 262,144 vectors biased to returns,
``INSTALL_EN`` 0, queues near full and CTRL accesses, and the unpatched
netlist differed at 5,371 endpoints. The equivalence run of
``tools/equiv.mk``, repeated on the patched netlist against the release
1.3 RTL, gave equivalence.

6 Timing
========

``eco/eco_points_timing.tcl`` applies the connection list to the placed
release 1.2 DEF and times it at SS with wires estimated from the
placement, as it times the unpatched layout, which then reads -13.9 ps
where the sign-off reads +46.3 ps. The difference between the two is the
cost of the patch. The estimates are given in the following table.

======================================  ===============  ==================
Check                                   Unpatched, ps    Patched, ps
======================================  ===============  ==================
Worst setup, ``clk``, SS                -13.9            -543.6 (``REC_OFF``)
Installer clock-gate enable, SS         -12.6            -112.4
``queue_count``, SS                     met              -68.5
``axi_rdata[5]``, ``ctl_clk``, SS       met              +636.8
New flip-flop D, ``ctl_clk``, SS        --               +1,538.5
Hold through new nets, FF               --               +69.5 (``ctrl[1]`` SI)
======================================  ===============  ==================

The edit stage of the ECO (``flow/eco/return_off.tcl``, ``make
eco13-edit``) joined the same 46 spares on the routed release 1.2 database
and routed the 128 nets whose pins changed globally, and timed the result
on the global routes, with the flow's functional constraints (propagated
clocks, 35 ps setup and 8 ps hold uncertainty, 5% derates, 10% on the
macros). The following table gives its figures beside the unpatched
database timed the same way.

==============================================  ===============  ==================
Check, global routes                            Unpatched, ps    Patched, ps
==============================================  ===============  ==================
Worst setup, SS                                 +22.4            -581.5
``u_counters.count[345]`` (``REC_OFF``), SS     +103.9           -581.5
``u_installer.g_queue[0].g_entry[8]`` gate      +26.3            -112.4
enable, SS
Worst hold, FF                                  +12.3            +12.3
==============================================  ===============  ==================

Two paths fail, into ``REC_OFF`` (``u_counters.count[320]`` to
``[351]``) and into the installer's clock-gate enables and
``queue_count``. The count of discarded returns is known only once the
group is accepted, and ``group_enqueue`` arrives about 880 ps after the
clock, while ``REC_OFF``'s adder needs its event by about 630 ps. No
placement of the spares closes that, and the block specification, section
9.4, already counts a multi-bit event into an adder as a base-layer
change. The lane mask puts a NAND3 or NAND2 and an OAI21x1 between the
region buffers' read data (240 ps after their clock) and the room check,
where a x2 to x6 driver fed 7 to 10 loads, against 46 to 77 ps of slack
around the clusters that the spare map gives.

The bit crosses from ``ctl_clk`` to ``clk`` in one core period. Its
flip-flop is clocked about 70 ps after the core flops, and with its two
buffers it is not the worst input of any kill gate. On the global routes
the worst path from the bit's flip-flop that does not end in ``REC_OFF``
reads -31.2 ps, into an installer clock-gate enable, against -112.4 ps
for the worst through the mask.

The timing here is an estimate from placement or global routes, with the
region buffers' typical-only views. It is not a sign-off figure, and the
detours that detailed routing takes through the crossbar band are not in
it.

7 Attempts
==========

Three attempts were made, each proved by the same simulation and timed by
the same estimate at SS. The following table gives their figures
(placement estimate, unpatched -13.9 ps on the same paths).

==============================================  ============  ============  ============
Check                                           Attempt 1     Attempt 2     Attempt 3
==============================================  ============  ============  ============
``REC_OFF``, ``count[345]``, SS                 -543.6 ps     -551.7 ps     +133.5 ps
Installer clock-gate enable, worst, SS          -112.4 ps     -116.8 ps     -116.8 ps
``queue_count[4]``, SS                          -68.5 ps      -76.6 ps      -76.6 ps
Hold through new nets, FF                       +69.5 ps      +69.5 ps      +45.4 ps
Spares                                          46            48            53
Longest new net                                 90.7 um       90.7 um       104.5 um
==============================================  ============  ============  ============

Attempt 1 is the plan above, at the discard point of ``INSTALL_EN``.

Attempt 2 maps the same function again so that each lane's former root
gate keeps driving its install-side loads. The kill enters one input of
the root gate through an OAI21, and a spare OR2 rebuilds the raw valid for
the completion. The root gate's own delay (39 ps on lane 2) uses up the
gain in drive, because the limit is the type decode after the region
buffers' read data (542 ps) and the 90 um crossing of lanes 2 and 3, not
the drive. No earlier function than ``group_enqueue`` gives the same
count, since a waiting group must count nothing and whether it enters
depends on the kept lanes, and the event can join ``REC_OFF`` only at the
adder's low bits, which 656 ps of carry chain follow.

Attempt 3 moves the count a register stage later: three spare flip-flops
on ``clk`` hold the whole ``REC_OFF`` event, with the counters' own enable
in their D, and the counter takes it one cycle later. That closes the
count (+133.5 ps), but it changes what the counters show. A counter read
whose data is loaded in the cycle after an event lacks that event, against
the interface definition, section 7.4, and ``INSTALLS`` + ``REC_OFF`` =
``RECORDS`` is off for that cycle. When ``COUNT_EN`` falls, the last
enabled cycle's event is lost. The specification may move the discard only
where the ports and counters show the same, so attempt 3 is not allowed,
and its mask still misses.

The edit stage changes the metal layers alone. The sign-off's frozen
check judged its DEF against the routed release 1.2 layout with
``base_layers``, pins, pin order and outline kept, and found no change,
with no cell added, removed, moved or resized and 82 nets rerouted (run
e3).

The sign-off also judged the netlist of the edit stage's DEF, the release
1.2 layout with the 46 spares joined, against the patched RTL and its
synthesized netlist (``signoff run signoff/menkib_rpf_eco.toml --only
frozen,equiv,rtl,structure,crossings,gatesim -D eco_stage=eco_1_edit``, a
step of ``make signoff``). Equivalence with the synthesized patched RTL,
the RTL compare, structure and crossings passed, and the gate-level
simulation ran the ten runs of the patched testbench on the synthesized
and the edited netlists from three random starts and from all ones, 20 of
20 passing (run s20). This judges the function of the edit, not its
timing, and the netlist carries no detailed route.

The change therefore does not close in metal. It stays open in
``signoff/pending`` with its best figures, -112.4 ps on the mask and
-581.5 ps on ``REC_OFF`` at global route (attempt 1), and with cells not
added, no detailed routing was started.

8 Base-layer change
===================

A layout with new base layers closes the change with two local redesigns,
which section 9 builds. Each lane's install-side valid term takes the kill
at its root, from the region buffer's type bits directly, and ``REC_OFF``
gets a carry-select next value that the group's entry selects last. The
estimates of the metal-only attempt put the lane gates about 70 ps ahead
of the spares' NAND3 and OAI21, and the carry-select sum at about +50 ps.

9 All-layer ECO
===============

Release 1.3 is built as an all-layer ECO on the routed release 1.2 layout
(routed DEF checksum ``99dca53f``). The new logic gets new cells, each
placed beside its loads, and every start cell stays where it was signed
off, so that the abstract, the clock tree and the timing of release 1.2
carry over. The RTL change is ``eco/release_1_3_rtl.patch`` followed by
``eco/release_1_3_structure.patch``, which puts the structure below into
the RTL, so that synthesis and equivalence see it.

9.1 Function
------------

The function is that of the interface definition, sections 7.2, 7.3 and
8.6, and equals the metal-only patch's. A return is discarded where its
group is accepted with ``INSTALL_EN`` 1 and ``RETURN_OFF`` 1. It needs no
queue room and no rank, completes with its group, and is counted in
``REC_OFF`` in the cycle in which the group enters its queues.

9.2 Lane roots
--------------

A return has type 6, so the kill of lane *j* is ``RETURN_OFF`` &
type[2] & type[1] & ~type[0]. Each gate that the kill reaches takes the
type bits from the region buffer's own read nets, with at most one gate
ahead of it, and is given in the following table (t2, t1 and t0 for the
lane's type bits, RO for ``RETURN_OFF``).

===========================  ====================================  =================================
Gate                         Function                              Drives
===========================  ====================================  =================================
AO31x2, kept low active      t2 & t1 & (~t0 & RO) | ~valid         the lane's install-side root net
AOI31xp67, kept              ~(t2 & t1 & (~t0 & RO) | ~valid)      install loads of high polarity
OAI21x1, data-select term    ~(~term & (~(t2 & t1 & RO) | t0))     queue data-select pins that
                                                                   synthesis built from the lane's
                                                                   order terms
AND4x1, discarded            t2 & t1 & (~t0 & RO) & valid          the count of discarded returns
NOR2x1 (one per gate)        ~t0 & RO                              one gate above
NAND3x1, INVx1               ~(t2 & t1 & RO), ~term                the data-select term's gate
===========================  ====================================  =================================

The loads of each lane's valid nets are split by the rule of the
metal-only patch (``eco_points.py``): a load is on the completion side
when all that it reaches is the tracker's slot state (``rec_done_valid``),
and on the install side otherwise. The former root gate keeps the
completion loads on a new net, and the install side moves to the new
root, branch by branch, whichever moves fewer pins. The ``INSTALL_EN``
event and the ring read pointer do not read the lane valids, since they
take ``group_count`` and ``group_accept``. ``group_enqueue`` is
``group_valid`` & every bank fits & ``INSTALL_EN``, so it is 1 for a group
whose records are all discarded returns, which need no room. The valid
inputs of the AO31 and AOI31 gates are the raw valid in low polarity, and
that of the AND4 in high polarity, from an inverter where only one
polarity exists.

``RETURN_OFF`` leaves the flip-flop through a BUFx12f placed at it, and
each lane takes it through an INVx6 for the NOR2 gates. The type bits are
not buffered, because the read nets of regions 2 and 3 run on to the lane
logic anyway, and a buffer at the region buffer's pins was tried and was
slower (section 9.6).

9.3 REC_OFF
-----------

Counter 10 keeps its adder and its enable and clear logic, whose output
is its old next value *old* (the ``INSTALL_EN`` discards). Its registers
have no clock gate: the counters' enable is part of their D logic. A
selector is added at each of its 32 D pins, from the following signals.

==============  ==================================================================
Signal          Function
==============  ==================================================================
hold            ``~count_en | core_reset | count_clear & ctl_phase``, the net that
                already holds every counter, found by function
take            ``group_enqueue`` & ~hold, from ``group_enqueue`` tapped by one
                BUFx4f at its driver
keep            ~take
q[k]            ~QN[k] of register *k*
r               the count of discarded returns, 0 to 4, from a popcount of the
                four AND4 terms
low, c3         q[2:0] + r in XOR2 and MAJx2, with the carry c3 into bit 3
p[k]            ~(QN[3] | ... | QN[k-1]) for *k* = 4 to 31, OR trees in groups
                of four, so p[k] is 1 when bits 3 to *k*-1 are all set
inc[k]          q[k] ^ p[k] for *k* = 4 to 31, and ~q[3] for *k* = 3
==============  ==================================================================

D[k] for *k* = 0 to 2 is take & low[k] | keep & old[k] (AO22x1), and for
*k* = 3 to 31 it is take & c3 & inc[k] | take & ~c3 & q[k] | keep & old[k]
(AO222x2). The three selects are built once for bits 0 to 15 and again
for bits 16 to 31. Exactly one term of each gate is 1. With take 1 the
old event is 0, because ``group_enqueue`` is 0 while ``INSTALL_EN`` is 0,
so D is count + r. With take 0, D is the old next value, which holds the
count while a group waits, clears it on a clear or a core reset, and
keeps it while ``COUNT_EN`` is 0.

9.4 Control bit
---------------

The bit is held in the spare flip-flop ``spare_c03_flop_1``, which hangs
on a leaf of ``ctl_clk`` already, with the D recipe, read-back and scan
link of sections 2 and 3, in new cells. Its QN is the bit, 0 after either
reset. No clocked cell is added, so the clock tree is kept, and the spare
keeps its size. The crossing into ``clk`` is timed in one core period,
with no multicycle path, since a group accepted at edge *E*\ +1 must see
the value written at *E*.

9.5 Placement, routing and repair
---------------------------------

Only the filler masters are removed, and every start cell is fixed. Each
new cell starts at the mean of the placed pins on its output net (the two
tap buffers at their input's driver) and is legalized into the free
sites. Where a cell lands over 2 um from its start point, the decap cells
within 1 um of its start box and one row above and below are removed, and
the cell is legalized again. The decap removed is counted with its
capacitance, at 0.62 fF for every six fins as in the block specification,
section 9.5. The nets whose pins changed lose their wires and are routed
again, globally in the edit stage and in detail after it. Repair sizes
only new cells, for setup, and a setup miss that no larger cell mends is
left to the sign-off. The fillers are laid again.

The new cells are given by kind in the following table (``make
r13-points``, ``build/release_1_3/points/cells.tsv``).

========================================  =====
Part                                      Cells
========================================  =====
Control bit: D recipe, read-back, drive   5
Lanes: roots, terms, discards, RO drive   32
Popcount of the discarded returns         9
REC_OFF register state (INVx1 on QN)      32
REC_OFF low bits and carry                8
REC_OFF increment and its prefix          61
REC_OFF selects and D gates               42
Total                                     189
========================================  =====

The sign-off configuration ``signoff/menkib_rpf_eco_all.toml`` keeps
placement, pins, pin order, outline and the clock tree of the routed
release 1.2 layout. Its goals are no start cell moved or removed, at most
220 cells added, and at most 500 nets rerouted. The sign-off counts decap
with the fill, so the decap cleared under new cells is given by the edit
report, not by these figures.

9.6 Attempts
------------

The change was judged at global route and, where it came close, after
detailed routing and at sign-off. Each attempt acted on the paths of the
one before. The figures are worst setup at SS, against +22.4 ps unpatched
at global route and +46.3 ps at sign-off.

=======  ===============================================  ==========  ==========  ==========
Attempt  Change                                           Global rt   Routed      Sign-off
=======  ===============================================  ==========  ==========  ==========
1        The mapping of sections 9.2 and 9.3 with one     -201.1 ps   --          --
         NOR2 and one RETURN_OFF inverter per lane,
         ``group_enqueue`` loaded by the four selects
         and one set of selects
2        One NOR2 beside each gate, an INVx6 per lane     -37.4 ps    -36.1 ps    -24.1 ps
         from a BUFx12f, ``group_enqueue`` tapped by a
         BUFx4f, selects per half, decap cleared under
         cells placed far
3        Type decoded at the region buffers and driven    -85.0 ps    --          --
         across (AND3x4)
3        BUFx6f taps on the type bits at the buffers      -106.1 ps   --          --
3        OAI21 roots and terms, type nets at twice the    -66.9 ps    -74.1 ps    --
         width
3        OAI21 data-select terms alone                    -44.3 ps    -38.4 ps    -32.5 ps
=======  ===============================================  ==========  ==========  ==========

The first mapping of attempt 1 also built the increment's prefix as a
ripple of OR2 gates (-748.5 ps), which the OR trees of section 9.3
replaced, and its first edit removed every decap cell with the fillers
(design review, section 7, R6). Attempt 2 is the release candidate. Its
48 misses are queue clock-gate enables and queue counts of the
installer, all behind the
type bits of region buffer 2, whose read nets (82 fF, 17 loads) reach the
lane logic about 100 ps after the buffer's pins. The kill needs a NOR2
and the inner stage of an AO31 after them, and the enables' gates are
clocked about 135 ps ahead of the flip-flops, where the unpatched paths
had +26 ps at global route. Every variant of attempt 3 moved the same
wire delay into another gate, and repair could size only the new cells.
Closing it needs the room check and the gate enables re-mapped with the
kill in them, which is a change of the start cells that this ECO keeps.

10. Release 1.3.1: flavor swaps
===============================

Release 1.3.1 closes the setup miss of release 1.3 at SS without moving
a cell or a wire. Cells on the late paths take the next faster
threshold-voltage flavor of the same cell (RVT to LVT, LVT to SLVT). The
three flavors of the kit share each cell's footprint and pin shapes, so a
swap changes the master alone, and the routed wiring, the abstract and the
clock tree of release 1.3 stay as they are. The function and RTL are those
of release 1.3.

10.1 Swap stage
---------------

``flow/eco/vt_swap.tcl`` reads the routed release 1.3 database, whose DEF,
netlist, constraints and chains ``make r131-start`` checks against the
build of run s22 (``flow/eco/release_1_3.sha256``). The SLVT abstracts are
added to the database, and timing is read on the flow's extraction at the
slow and fast corners. Each round finds the setup paths at SS whose slack
is under the stage's setup margin and tries a swap of every cell on them.
A swap is measured by the slack that it gains, summed over those
endpoints with each capped at the margin, and undone. The swaps are then
kept in order of that gain, each tried again before it is kept, up to 20
in a round. The stage ends when no endpoint is under the margin or no
swap gains.

Clock-tree cells, clock gates, registers and macros keep their masters,
since any cell on a clock net or with state is left out. A swap that
takes hold through its cell, at either corner, under the hold margin is
refused. Every kept swap is written to ``eco_5_swap.rpt`` with its
instance, unit, flavors, the endpoint of its worst path and its setup
slack before and after. The final stage writes the routed files without
refill, and ``scripts/check_masters_only.py`` then requires the routed
DEF to equal the start in every line but the flavors of component
masters. ``make r131-masters-selftest`` shows it refusing a moved cell, a
resized cell and a changed wire.

10.2 Margins
------------

The late paths of release 1.3 start at region buffers, whose timing views
are typical only, so setup at SS is aimed at the +46.3 ps that release
1.2 had on them at sign-off (run s16). The flow's extraction read these
paths slower than the sign-off, by 12.0 ps at release 1.3 (-36.1 ps
against -24.1 ps), which gave a first stage margin of 36 ps. After the
swaps the difference on the same paths was 6.1 ps (+36.2 ps against
+42.3 ps), because the swapped paths carry less wire delay in their
total. The margin was set again from that figure, to 41 ps, for +46.3 ps
or more at sign-off.

The hold margin is 15 ps, the worst hold of release 1.3 at FF (+14.6 ps
at sign-off, +15.2 ps in the flow). A swap may therefore lower hold only
on paths that keep more than that.

10.3 Attempts
-------------

Each attempt acted on the sign-off's paths of the one before, as the
following table gives. The setup figures are the worst at SS.

=======  ======  =====  ==================  ==========  ==========  ==========
Attempt  Margin  Swaps  Flavors             Flow        Sign-off    Hold, FF
=======  ======  =====  ==================  ==========  ==========  ==========
1        36 ps   86     76 L to SL,         +36.2 ps    +42.3 ps    +14.6 ps
                        10 R to L
2        41 ps   108    89 L to SL,         +41.2 ps    +47.9 ps    +14.6 ps
                        19 R to L
=======  ======  =====  ==================  ==========  ==========  ==========

Attempt 2 is release 1.3.1. Its 108 swaps fall on 107 cells, since one
cell went from RVT through LVT to SLVT. Of the 107 cells, 8 are new cells
of release 1.3 and 99 are start cells of release 1.2: 91 on installer
paths (48 of the installer's own cells and 43 cells of synthesis and
repair) and 8 on tracker paths. No swap was refused for hold. The sign-off configuration bounds the start
cells that change at 120, the 99 of the stage with room for one more
round. No sizing was needed.
