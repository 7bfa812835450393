.. ===========================================================================
.. e1_eco.rst : counter-clear ECO on the release 1.0 layout
.. ===========================================================================

======================================
Run e1: counter-clear ECO, release 1.1
======================================

The ECO of ``flow/eco`` turned the routed layout of release 1.0 into that
of release 1.1 (``CTRL[4]`` ``COUNT_CLR``, block specification, section 5).
The figures below come from ``make signoff`` in a clean clone of commit
``573a0d1`` (run s10), whose whole sign-off passed, and its ECO files are
byte for byte those of the runs in the working tree and in run s9.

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

The release 1.0 layout is reproduced byte for byte at 8 threads, so equal
checksums mean the same layout, and its sign-off figures are those of run
s7. The ECO layout also came out byte for byte the same in three runs (DEF
checksum ``112aeda6``).

2 Edit
======

A first edit put the clear into the core reset, with one OR or AND gate on
each of the 12 reset-tree nets that fed the counters' own logic (209 pins,
19 cells). At the slow corner on the layout tool's extraction it missed
setup by 205 ps, because synthesis had merged the reset into the counters'
carry chains, so the clear passed up to ten levels of adder logic::

   u_divider.phase$_SDFF_PP1_/QN ... eco_clr_cell/Y ... eco_clr_reset_0_cell/Y
   ... u_counters._2087_/Y  u_counters.count[81]$_SDFFE_PP0P_/D
   -205.3   slack (VIOLATED)

The edit that was kept gates each counter register's D input instead. The
counters' worst setup slack in release 1.0 was 48 ps, at ``count[134]``,
which covered one more gate. The cells are given in the following table.

=====================  =====  ==============================================
Cells                  Count  Use
=====================  =====  ==============================================
AND2x2_ASAP7_75t_L     512    ``eco_clr_gate_<bit>``, D AND NOT clear at
                              each counter register
BUFx4_ASAP7_75t_R      28     ``eco_clr_patch_<n>_cell``, the inverted clear
                              to at most 24 gates each
AND5x1, OR4x1, NOR2x1  7      decode of the clear from the held write and
AND4x2, INVx4                 the control reset registers
BUFx2_ASAP7_75t_R      1      tap of the divider register
=====================  =====  ==============================================

The sign-off's frozen check read these figures::

   cells_added=548 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1081
   pass placement: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes

Of the 1,081 rerouted nets, 548 are new and 531 lost their wires in the
edit (the 512 D nets of the counters and the 19 register outputs that the
decode reads). The other 2 are nets that the router moved to make way.

3 Stages
========

Each stage saved its database and ran at 8 threads. The wall times of the
stages are given in the following table.

======================  ======  ===============================================
Stage                   Time    Result
======================  ======  ===============================================
Start, release 1.0      2 min   rebuilt, checksums matched
Edit and place          2 s     548 cells legalized, largest move 1.2 um
Detailed route          3 s     1 violation after the first pass, 0 at the end
Repair                  2 s     no ECO cell with a miss (worst setup +26.4 ps,
                                hold +37.9 ps, slew 143 ps through a new cell)
Fill and final          4 s     rows refilled, DEF, netlist, SDC
GDS                     13 s    merged, pin shapes copied
======================  ======  ===============================================

4 Timing
========

The worst slack of each mode and corner before and after the ECO is given
in the following table, from the sign-off's slack check (run s7 before,
run s10 after). Total negative slack is 0 everywhere.

======  ======  ===============  ===============  ===============  ===============
Mode    Corner  Setup, 1.0       Setup, 1.1       Hold, 1.0        Hold, 1.1
======  ======  ===============  ===============  ===============  ===============
func    SS      +37.8 ps         +27.2 ps         +35.5 ps         +35.5 ps
func    TT      +185.3 ps        +175.2 ps        +22.3 ps         +22.3 ps
func    FF      +266.3 ps        +256.3 ps        +12.4 ps         +12.4 ps
shift   SS      +4,815 ps        +4,815 ps        +35.5 ps         +35.5 ps
shift   TT      +4,866 ps        +4,866 ps        +22.3 ps         +22.3 ps
shift   FF      +4,887 ps        +4,887 ps        +12.4 ps         +12.4 ps
======  ======  ===============  ===============  ===============  ===============

The worst functional setup path is now ``l2_req_ready`` into
``u_counters.count[134]``, the ``REQUESTS`` counter, through its new D
gate, at every corner. The tracker path of release 1.0 keeps its +37.8 ps.
Hold is unchanged, since the gates only lengthen paths.

The edit also loads the register outputs that it reads. On the layout
tool's extraction at SS, the ``ctl_phase`` output lost 9.3 ps of setup
slack (188.5 to 179.2 ps) and the ``ctl_clk`` gate enable 9.1 ps (666.9 to
657.8 ps), and both gained hold. At the level above, the AXI outputs'
clock to output grew 54 ps (``axi_arready``, 827.2 to 772.9 ps of setup
slack), because the two control reset registers, which gate every AXI
ready and valid output, now also drive the decode. The ``l2_*`` inputs
lost 10.7 ps (40.3 to 29.6 ps) through the ``REQUESTS`` counter. Every
port group still closes.

5 Unchecked
===========

The ECO touched no limit of the sign-off, and no repair was needed, so the
repair stage's resizing has not run on this layout. The reset-pin edit was
timed by the layout tool only and is not kept.
