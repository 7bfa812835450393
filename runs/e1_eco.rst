.. ===========================================================================
.. e1_eco.rst : counter-clear ECO on the release 1.0 layout
.. ===========================================================================

======================================
Run e1: counter-clear ECO, release 1.1
======================================

The ECO of ``flow/eco`` turns the routed layout of release 1.0 into that of
release 1.1 (``CTRL[4]`` ``COUNT_CLR``, block specification, section 5).
The figures below come from ``make signoff`` in a clean clone of commit
``33ce500`` (run s12), whose whole sign-off passed. The ECO layout of that
run is byte for byte the one built in the working tree (DEF checksum
``cf58f37d``).

1 Start
=======

The start was rebuilt by the Makefile from the files of the release commit
``730483b``, taken from the repository's history with ``git archive`` and
built by that commit's own Makefile. Its 6_final DEF, netlist, SDC and scan
chain table matched the checksums of the run s7 build, which
``flow/eco/release_1_0.sha256`` holds::

   6_final.def: OK
   6_final.v: OK
   6_final.sdc: OK
   scan_chains.tsv: OK

The release 1.0 layout is reproduced byte for byte at 8 threads, in the
working tree and in every clean clone so far (runs s9 to s12), so equal
checksums mean the same layout, whose sign-off figures are those of run s7.

2 Edit
======

Three edits were tried, as the following table gives. The third is the
release.

=====  ====================================  =====  ===========================================
Edit   Change                                Cells  Outcome
=====  ====================================  =====  ===========================================
1      The clear ORed into 12 reset-tree     19     Setup missed by 205 ps at SS (layout
       nets that feed only counter logic             tool's extraction), not kept
       (209 pins)
2      An AND gate at the D input of each    548    Sign-off PASS (run s10), but the AXI
       counter register, the decode on the          outputs' clock to output grew 54 ps at SS
       register outputs
3      Edit 2 with a buffer on each of the   566    Sign-off PASS (runs s12, s13), AXI outputs
       19 register outputs that the decode          within 7 ps of release 1.0
       reads
=====  ====================================  =====  ===========================================

Synthesis had merged the core reset into the counters' carry chains, so in
edit 1 the clear passed up to ten levels of adder logic::

   u_divider.phase$_SDFF_PP1_/QN ... eco_clr_cell/Y ... eco_clr_reset_0_cell/Y
   ... u_counters._2087_/Y  u_counters.count[81]$_SDFFE_PP0P_/D
   -205.3   slack (VIOLATED)

The D gates of edit 2 leave the counter logic as it is. The counters' worst
setup slack in release 1.0 was 48 ps, at ``count[134]``, which covered the
gate's 21 ps. In edit 2 the two control reset registers, whose outputs gate
every AXI ready and valid output, drove the decode over a new wire, and
their net grew from 1.8 to 6.8 fF::

   3    6.8  131.7  425.0 v u_ctl_regs.core_reset_seen$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...                797.3   slack (MET)     axi_arready, against 852.4 in release 1.0

Edit 3 puts a buffer on each register that the decode reads, which brings
the net back to 2.2 fF and ``axi_arready`` to 846.9 ps on the same
extraction. The cells of the release are given in the following table.

=======================  =====  ==============================================
Cells                    Count  Use
=======================  =====  ==============================================
AND2x2_ASAP7_75t_L       512    ``eco_clr_gate_<bit>``, D AND NOT clear at
                                each counter register
BUFx4_ASAP7_75t_R        28     ``eco_clr_patch_<n>_cell``, the inverted clear
                                to at most 24 gates each
BUFx2_ASAP7_75t_R        19     ``eco_clr_tap_<n>_cell``, one on each register
                                that the decode reads
AND5x1, OR4x1, NOR2x1,   7      decode of the clear
AND4x2, INVx4
=======================  =====  ==============================================

The sign-off's frozen check read these figures::

   cells_added=566 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1100
   pass placement: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes

Of the 1,100 rerouted nets, 566 are new and 531 lost their wires in the
edit (the 512 D nets of the counters and the 19 register outputs that the
decode reads). The other 3 are nets that the router moved to make way.

3 Stages
========

Each stage saved its database and ran at 8 threads. The wall times of the
stages in run s12 are given in the following table.

======================  ======  ===============================================
Stage                   Time    Result
======================  ======  ===============================================
Start, release 1.0      2 min   rebuilt, checksums matched
Edit and place          2 s     566 cells legalized, every start cell fixed
Detailed route          2 s     no violation at the end
Repair                  3 s     no ECO cell with a miss (worst setup +26.5 ps,
                                hold +38.1 ps, slew 142 ps through a new cell)
Fill and final          3 s     rows refilled, DEF, netlist, SDC
GDS                     13 s    merged, pin shapes copied
======================  ======  ===============================================

4 Timing
========

The worst slack of each mode and corner before and after the ECO is given
in the following table, from the sign-off's slack check (run s7 before,
run s12 after). Total negative slack is 0 everywhere.

======  ======  ===============  ===============  ===============  ===============
Mode    Corner  Setup, 1.0       Setup, 1.1       Hold, 1.0        Hold, 1.1
======  ======  ===============  ===============  ===============  ===============
func    SS      +37.8 ps         +26.4 ps         +35.5 ps         +35.5 ps
func    TT      +185.3 ps        +175.2 ps        +22.3 ps         +22.3 ps
func    FF      +266.3 ps        +256.2 ps        +12.4 ps         +12.4 ps
shift   SS      +4,815 ps        +4,815 ps        +35.5 ps         +35.5 ps
shift   TT      +4,866 ps        +4,866 ps        +22.3 ps         +22.3 ps
shift   FF      +4,887 ps        +4,887 ps        +12.4 ps         +12.4 ps
======  ======  ===============  ===============  ===============  ===============

The worst functional setup path is now ``l2_req_ready`` into
``u_counters.count[134]``, the ``REQUESTS`` counter, through its new D
gate, at every corner. The tracker path of release 1.0 keeps its +37.8 ps.
Hold is unchanged, since the gates only lengthen paths.

On the layout tool's extraction at SS, the ``ctl_phase`` output has 191.8
ps of setup slack (188.5 in release 1.0) and the ``ctl_clk`` gate enable
670.1 ps (666.9). At the level above (integration notes, section 9.1) the
``l2_*`` inputs lost 10.7 ps through the ``REQUESTS`` counter and the AXI
outputs 6.9 ps, and every port group still closes.

5 Unchecked
===========

The ECO met every limit of the sign-off without repair, so the repair
stage's resizing has not run on this layout. Edit 1 was timed by the
layout tool only and is not kept.
