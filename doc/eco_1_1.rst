.. ===========================================================================
.. eco_1_1.rst : release 1.1 counter clear and its ECO
.. ===========================================================================

=========================================
Menkib-RPF release 1.1: counter clear ECO
=========================================

1 Change
========

Release 1.1 adds ``CTRL[4]`` (``COUNT_CLR``), which lets the control
software clear the sixteen event counters without a reset. The function is
given in the block specification, section 5, and in the interface notes,
sections 7.3, 7.4, 8.5 and 9. Release 1.0 is signed off, so the change is
made as a functional ECO on its routed layout and not by a new run of the
flow.

This plan describes release 1.1, whose edit script
(``flow/eco/counter_clear.tcl``) and stages are in its release commit
``37809f5``, from which ``make eco`` still builds it. From release 1.2 the
flow lays the clear out with the rest of the RTL, and ``flow/eco`` keeps
the general stages only.

2 RTL
=====

The change touches three files and adds no flip-flop, as the following
table gives.

==========================  ================================================================
File                        Change
==========================  ================================================================
``rpf_ctl_regs.sv``         Output ``count_clear``: a committing ``CTRL`` write with byte 0
                            enabled and bit 4 set, outside the control reset
``rpf_event_counters.sv``   Inputs ``count_clear`` and ``ctl_phase``. A counter loads 0 on
                            the core reset or on ``count_clear`` with ``ctl_phase`` high
``menkib_rpf.sv``           Connects the two signals
==========================  ================================================================

No register is needed. ``COUNT_CLR`` is not stored, and the write that
carries it is already held in the write address, data and strobe registers
through the ``ctl_clk`` period that ends at its commit edge. That period is
two core cycles long, so the clear is taken with ``ctl_phase``, the divider
register that is high in the core cycle ending at each ``ctl_clk`` edge. The
counters are cleared once, at the commit edge, and the events of the other
core cycle of the period are counted.

The clear is a path from ``ctl_clk`` registers to ``clk`` registers, timed
in one core period like every other path between the two clocks. No
exception is added.

3 Verification
==============

The reference model clears its counters at the commit edge of a clearing
write. The testbench adds the cases in the following table. Every test of
release 1.0 runs again, and a test that writes ``CTRL`` bit 4 and whose
expectation changes is named in the verification plan.

==========================================================  ===========================
Case                                                        Test
==========================================================  ===========================
Clear while every counter is counting and non-zero          ``+test=clear``
Clear in the same core cycle as each counter's event        ``+test=clear``
Counter read whose data handshake meets a clear             ``+test=clear``
Clear in the first ``ctl_clk`` cycle after ``axi_aresetn``  ``+test=resets``
Clear in the first ``ctl_clk`` cycle after ``rst_n``        ``+test=resets``
``axi_aresetn`` alone mid-traffic with a clear pending      ``+test=resets``
==========================================================  ===========================

Both mutant draws, coverage and the scan shift simulation are run as for
release 1.0.

4 ECO
=====

4.1 Start
---------

The start is the routed database of release 1.0, rebuilt by that commit's
own Makefile from the repository's history. It must match the checksums of
the release 1.0 build (DEF, netlist, SDC and scan chain table), which are
committed beside the ECO scripts.

4.2 Netlist edit
----------------

The edit is made by query on the start database, with every new instance
and net named ``eco_clr_*``:

- The clear is decoded from the QN outputs of the control registers that
  hold the write (address and data held, response valid, word address,
  alignment, strobe bit 0, data bit 4) and of the two control reset
  registers, and gated with the divider register. Each of these 19
  register outputs is taken through a buffer of its own beside its
  register, so that the register's own paths (the AXI ready and valid
  outputs, the ``ctl_clk`` gate enable and the ``ctl_phase`` port among
  them) see one small load and no new wire. Without these taps the AXI
  outputs' clock to output grew 54 ps.
- Each of the 512 counter registers (``u_counters.count[*]``, counted
  before the edit) gets an AND gate at its D input with the inverted
  clear. Every counter loads 0 at a clear, so D AND NOT clear is the 1.1
  next state whatever logic of release 1.0 drives D. The inverted clear
  reaches the gates through one buffer for each patch of at most 24
  registers.

A first edit put the clear into the core reset instead, at the 209 pins
where the reset tree enters logic that feeds only the counters (19
cells). Synthesis had folded the reset into the counters' carry chains,
so the clear then ran through up to ten levels of adder logic and missed
setup by 205 ps at the slow corner. The D gates leave the counter logic as
it is and add one gate to each counter path, whose worst setup slack in
release 1.0 was 48 ps. The edit is proved by the equivalence check against
the resynthesized 1.1 RTL and by the rtl check against the 1.1 RTL, and the
clear tests run on the layout netlist in the gate-level simulation.

4.3 Physical steps
------------------

Each step saves a database and runs at 8 threads.

========================  =================================================================
Step                      Action
========================  =================================================================
Edit and place            All filler cells removed, start cells fixed, new cells placed
                          at the mean of their pins and legalized alone; wires of every
                          net that lost or gained a pin removed; incremental global route
Route                     Detailed route of the nets without wires, other wires kept
Repair                    Slew, load, setup and hold through the new cells on extracted
                          wires; a miss is mended by a larger new cell and routed again,
                          and a hold miss stops the stage
Fill and final            Filler cells back in every free site, DEF, netlist and SDC
GDS and views             The flow's GDS merge, LEF, Liberty and clock reports
========================  =================================================================

The base layers carry no spare cells, so this is an all-layer ECO. A later
metal-only ECO needs spare gates placed and tied before routing.

5 Sign-off
==========

The sign-off configuration judges the ECO layout against the same limits.
Its frozen table names the release 1.0 database as the start and keeps
placement, pins, pin order, outline and clock tree. Filler cells are not
counted by the placement item, so their removal and refill leave it intact. The equivalence check
compares the layout netlist with the resynthesized 1.1 RTL, and the rtl
check with the 1.1 RTL. The own checks (clock report, utilization, hold
buffers, threshold share, reset check, scan shift and level above) run on
the ECO layout.
