.. ===========================================================================
.. verification.rst : Menkib-RPF verification plan and results
.. ===========================================================================

=============================
Menkib-RPF verification plan
=============================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench,
``menkib_rpf_tb``, written from the block specification and the interface
definition. It instantiates ``menkib_rpf`` once with the project's macro
models, drives every input from the core clock and checks every output
against a reference model in every cycle. Inputs change after the falling
edge of ``clk``, and outputs are sampled a quarter period before the next
rising edge, so the testbench sees each handshake as the block does. The
control master is part of the testbench, runs on ``clk`` and uses
``ctl_phase`` to find the ``ctl_clk`` edges.

The testbench is held in three files, listed in the following table.

=======================  =====================================================
File                     Content
=======================  =====================================================
``menkib_rpf_tb.sv``     clock and resets, drivers and monitors of every port,
                         AXI4-Lite master, lookup streams and the scenarios of
                         the runs
``rpf_ref_model.sv``     reference model, register map and instruction
                         encoders
``rpf_tb_l2.sv``         L2 model with latency, order and ready settings, line
                         contents by branch mix, and the random source
=======================  =====================================================

A run is selected by ``+test=NAME`` and, for the random run, ``+seed=N``.
It passes when its last line is ``BENCH PASS``. The random source is the
testbench's own, so a run gives the same cycles in every simulator. The
ten runs pass in Verilator, where the sign-off command runs them, and in
the project's simulator, which the tool setup names. A watchdog ends a run
that passes 60,000 cycles. The testbench does not reach inside the block,
call foreign code or write files.

2 Reference model
=================

The reference model is fed by the handshakes that the testbench sees at
the ports. It keeps the region slots, the outstanding bits and the order of
accepted misses, predecodes each accepted line with the type, range and cap
rules, and lists every kept record with its bank, set, tag and way. The way
is the bank's install count modulo four (interface definition, section
8.2). It also keeps the sixteen counters and the enables as the core domain
sees them.

The model does not follow the pipeline cycle by cycle. The specification
fixes when a record becomes visible, but not the cycle in which it is
written or its slot is released, so the model uses the margins in the
following table.

==================  ========================  ===================================================
Margin              Value                     Use
==================  ========================  ===================================================
Visibility          12 cycles                 From the edge that accepts a region's last line,
                                              every lookup must return the region's records
                                              (block specification, section 4.8)
Write settle        64 free cycles            A record is taken as written after 64 cycles in
                                              which no lookup holds its bank. Lookups of a set
                                              whose writes have all settled are checked exactly
Release settle      64 cycles                 A miss to a region later than this after its last
                                              line must be taken as new, and earlier it may be
                                              taken or dropped
Hold drain          200 cycles                While lookups hold a bank, or lines of four or more
                                              branches may fill a queue, the visibility and
                                              settle margins are suspended. They count again
                                              from 200 cycles after the stretch ends
==================  ========================  ===================================================

A lookup answer is judged in three steps. A record that the visibility
margin makes due, or that an earlier lookup has returned, must be returned
while no later record of another tag in its way can have replaced it.
Once every write to the lookup's bank and set has settled, the answer must
be that of the lowest way whose newest record has the lookup's tag, or no
hit. Before that, a hit must carry the type and target of a record that
its way can still hold. While lookups have held the bank since before a
record's line arrived, the record can only be pending, so the newest such
record of the lookup's set and tag, or one that entered its queue later,
must be returned.

3 Runs
======

The runs are listed in ``design.json`` and are given in the following
table. Sections are those of the block specification (S) and of the
interface definition (I). Cycles and times are those of the sign-off
command's bench check in Verilator at release 1.2, which took 44 s with
its build. At release 1.4 the ten runs took 3.8 s together, and 156 s
with their build.

========================  ==============================================  =================  =======  ======
Run                       Exercises                                       Sections           Cycles   Time
========================  ==============================================  =================  =======  ======
``test=workload``         A miss every four cycles to a new region and    S 4.1 to 4.8,      6,637    0.18 s
                          an L2 of 10-cycle latency, then a dense phase   S 7.2
                          of four branches a line with a lookup every
                          cycle. Gives the line, record and install
                          rates and the activity for power
``test=pattern``          Branch counts of 5, 1, 1, 1 and of 8, 0, 0, 0   S 4.4, 4.5         8,565    0.22 s
                          a region, with at least 990 lines per 1,000
                          cycles required, two lists of counts, and 16
                          branches in every line
``test=directed``         Every branch type and register rule, targets    S 4.1 to 4.7,      10,801   0.12 s
                          out of range, lookups at every offset from a    I 3, I 8.1 to 8.4
                          pending write, six regions in one set, two
                          records a bank a cycle, the region cap before
                          the missed line, stray and repeated fill tags,
                          tracked and released misses, a refill with a
                          changed target, records held in each bank at
                          every queue position, all eight slots tracked,
                          and an L2 that raises ready after valid
``test=resets``           Core reset with lines outstanding and a fill    S 3.2, I 2.2,      5,400    0.06 s
                          presented through it, control reset alone and   I 2.3, I 9
                          inside a core reset, core reset with control
                          transfers outstanding, an access in the first
                          cycle after each reset, and the clears of
                          section 7.1 around both resets
``test=axi``              Register map, unmapped and misaligned           S 5, I 7,          9,393    0.12 s
                          addresses, strobes, channel order and           I 8.5
                          back-pressure, each ``CTRL`` enable, an event
                          for every counter with ``COUNT_EN`` at 0, and
                          counters read while counting
``test=conflict``         A 16-byte fetch stream while regions fill,      S 4.6, I 3,        30,935   0.52 s
                          then one bank held by lookups every cycle, and  I 8.2
                          each bank's queue filled at sixteen offsets
``test=clear``            The counter clear of section 7.1                S 5, I 7.3,        10,800   0.17 s
                                                                          I 7.4, I 8.5
``test=random +seed=1``   5,000 cycles of random steps: traffic of every  all                5,835    0.09 s
                          mix and latency, misses to recent regions,
                          stray fills, enables turned off and on, core
                          and control resets, scans, a held request
                          channel, and the clears and counter reads of
                          section 8.1
``test=random +seed=2``   The same with another seed                      all                5,716    0.08 s
========================  ==============================================  =================  =======  ======

At release 1.2 the nine runs took about 91,000 cycles and 1.3 s of
simulation, well inside the 40 s that the sign-off command allows. The cycles of the resets
and clear runs, changed in release 1.1, are read from their finish time to
100 cycles, and the random runs' cycles and times are those of release
1.2. The sign-off command also runs them
on the synthesized and the routed netlists.

4 Checks
========

The checks made in every cycle of every run are given in the following
table.

=======================  ==================================================  =============
Check                    Rule                                                Section
=======================  ==================================================  =============
Known outputs            No output is unknown once the reset has acted,      I 1.2
                         and data outputs are known with their valid
Core reset               ``miss_ready``, ``l2_req_valid`` and                I 2.2, I 9.1
                         ``l2_fill_ready`` are 0 from cycle *a*\ +1, and
                         the lookup outputs from *a*\ +2. The control
                         outputs are low and ``ctl_phase`` high from one
                         ``ctl_clk`` edge later
Sweep                    ``miss_ready`` is low for 256 cycles after          S 3.2, I 9.1
                         release and high within 260, and a fill presented
                         in the sweep is taken
Control reset            Every AXI ready and valid output is low             I 2.3
``ctl_phase``            Toggles in every cycle outside core reset           I 2.1
Slots                    ``miss_ready`` is low while all eight slots are     S 4.1
                         in use
Misses                   Each accepted miss is dropped, or takes the         S 4.1, I 8.3
                         lowest free slot, as the model gives
Requests                 Order, address and tag as the model gives, held     S 4.2, I 9.1
                         until ``l2_req_ready``, except from cycle *a*\ +1
                         of a core reset, in which a waiting request is
                         withdrawn
Fills                    Each fill is taken or dropped by its tag            S 4.3, I 8.4
Lookup timing            Each lookup sampled outside reset is answered       S 4.7, I 3
                         five cycles later and no response comes without
                         one. Without a response the outputs are 0
Lookup result            Judged by the reference model (section 2), and a    S 4.7, S 4.8,
                         hit carries the lookup's PC[47:42]                  I 8.1, I 8.2
=======================  ==================================================  =============

The following checks are made at points of the runs.

=======================  ==================================================  =============
Check                    Rule                                                Section
=======================  ==================================================  =============
Counters                 All sixteen are read at the end of every run and    S 5, I 7.4
                         after the steps of the axi and resets runs. They
                         must equal the model, except ``CYCLES`` (within
                         the handshakes), ``INST_STALL`` (at most the cycle
                         count) and ``MULTI_HITS`` (between the lookups
                         that surely and that possibly hit two ways)
Live reads               Counters read while counting lie between their      I 7.4
                         values at the two handshakes and never decrease
Registers                Values, responses and strobes of every register     S 5, I 7
                         and of unmapped and misaligned addresses
Line rate                At least 990 lines per 1,000 cycles with the        S 4.5
                         5, 1, 1, 1 and the 8, 0, 0, 0 patterns
Held bank                ``INST_STALL`` rises while lookups hold a bank      S 4.6
                         that has records waiting
Drain                    At the end of a run no accepted miss is left        I 4, I 5
                         unrequested and no requested line unfilled
=======================  ==================================================  =============

The workload run prints the figures of the dense phase. The figure
``fill_lines_per_kcycle`` is the goal figure of the block. The runs do not
check the cycle of a tier write, the value of ``INST_STALL`` beyond its
bound, or the scan chains, which the scan shift simulation covers.

5 Coverage and mutants
======================

The figures in the following table come from the sign-off command on the
testbench and RTL of this document, with the command given for each.

=====================================================================  ====================================
Command                                                                Result
=====================================================================  ====================================
``signoff run signoff/menkib_rpf.toml --only bench,coverage``          Lines 99.6% (555 of 557), branches
                                                                       99.5% (183 of 184), PASS
``signoff run signoff/menkib_rpf.toml --only bench,mutants``           30 of 30 and 20 of 20 caught, PASS
``signoff run signoff/menkib_rpf.toml --only bench,mutants --seed 2``  29 of 30 and 18 of 20 caught, PASS
=====================================================================  ====================================

Coverage must reach 90% of lines and of branches. The one branch not
covered, with its two lines, is the compactor's limit on ring room. It
cannot be reached, because a slot is released only after its records have
left the ring, so the eight slots of at most 32 records each never hold
more than the ring's 256.

The mutant check needs 26 of 30 mutants drawn over all modules and 14 of
20 drawn in control logic to be caught. A mutant is caught when a run
fails or hangs. The second draw also held one mutant that the sign-off
command proved equivalent and replaced.

6 Surviving mutants
===================

The first draw leaves no survivor. The survivors of the second draw are
given in the following table.

===  =======  ====================================  ================================================
No.  Draw     Change                                Outcome
===  =======  ====================================  ================================================
23   all      ``rpf_installer.sv`` line 298: bit 5  Behaviour that the specification leaves free
              of the ring number of bank 3's head   (section 6.1)
              record held at 0 in its age key
90   control  ``rpf_region_tracker.sv`` line 217:   Equivalent to the design by the argument of
              bit 2 of slot 2's line count          section 6.2, which no proof has confirmed
              inverted before the increment
93   control  ``rpf_event_counters.sv`` line 72:    Listed miss, 2^27 stall cycles needed
              bit 27 of the ``INST_STALL``          (section 6.3)
              increment held at 0
===  =======  ====================================  ================================================

6.1 Age key of bank 3
---------------------

The installer grants at most four tier writes a cycle to the oldest ready
records, ranked by their ring record numbers. The mutant clears bit 5 of
the record number of bank 3's head record when it ranks it in the cycle
after one without a bank 3 write. A head record whose number has bit 5 set
then ranks as 32 records older than it is. When more than four records are
ready, it can take a write from an older record of another bank, which is
written later instead. The order within each bank, and so every way, is
unchanged.

The block specification (section 4.6) limits the writes to two a bank and
four in all in a cycle, and a lookup takes its bank, but it does not say
which banks write when more than four records are ready. The interface
definition (section 8.2) states that the way of an install does not depend
on how installs pair into cycles. The pending set of a lookup is its bank's
queue in its R1 cycle and the writes of the next two cycles (block
specification, section 4.7), so a record is returned from the cycle after
it enters its bank queue whatever the write order. A record enters its
bank queue later only when a bank queue has been full since the region
buffers were last empty, and the 12-cycle bound does not hold then (block
specification, sections 4.6 and 4.8).

The mutant does change what a lookup returns in one case, a lookup of an
entry that a queued record of another tag will replace. The entry is
returned by every lookup whose R1 comes before the replacing write and by
none after it (interface definition, section 8.1), and the cycle of that
write is not fixed. In the workload run with lookups aimed at such entries,
a record that replaced an entry of bank 3 way 2 was written in cycle
*r*\ -1 with the mutant and in cycle *r*\ +1 without it, where *r* is the
R1 cycle of a lookup of the entry. The design returned the entry, and the
mutant gave no hit. Both answers meet the interface definition. These
figures come from a probe copy of the testbench that also printed the
macro write enables, with a lookup stream changed for the purpose. The
probe is not kept, because it reads signals inside the block. With the lookups of
the eight runs as they are, the mutant changed the tier writes in 224
cycles and no port output. Killing it needs a rule for the write order
across banks in the specification.

6.2 Line count of slot 2
------------------------

A slot is released when its line count is four and no record of it is in
flight. The mutant inverts bit 2 of slot 2's count before each increment,
so over the slot's four lines the count runs 0, 5, 2, 7, 4 instead of 0,
1, 2, 3, 4. The count is read only by the release test, which compares it
with four. A slot counts four lines at most between two allocations,
because each line needs an outstanding bit and an allocation sets four
(block specification, sections 4.2 and 4.3). A core reset does not clear
the count but takes the slot out of use, and the slot's next allocation
clears it. The release therefore comes in the same cycle in both designs.
The sign-off command's proof gave no answer within its time limit, because
the bound of four lines comes from the outstanding bits in another part of
the tracker.

6.3 INST_STALL bit 27
---------------------

The mutant clears bit 27 of the sum that loads ``INST_STALL``, so the
counter reads wrong only after 2^27 (134,217,728) stall cycles. The counter
rises by one at most in a cycle, and the core reset and ``COUNT_CLR`` can
only clear it (block specification, section 5), so no port can bring it
near that value sooner. At about 60,000 cycles a second (the conflict
run) a run would take 37 minutes, against 40 seconds for all runs, so the
mutant stays as a listed miss.

7 Release 1.1
=============

Release 1.1 adds ``CTRL[4]`` (``COUNT_CLR``, block specification, section
5). The reference model clears its sixteen counters at the commit edge of a
clearing write, after the events of the cycle that ends there, and takes
the new ``COUNT_EN`` from the next cycle. The testbench predicts each
commit as the ``ctl_clk`` edge after both write channels are taken, and
checks that every rise of ``axi_bvalid`` falls on it.

7.1 Clear tests
---------------

The new run ``test=clear`` and the additions to ``test=resets`` check the
cases of the following table. *E* is the clearing edge, and every count is
compared exactly.

========================================  ===============================================  ===========
Case                                      Check                                            Run
========================================  ===============================================  ===========
All sixteen counters counting             Each is non-zero before the clear and equals     clear
                                          the model after it
Event in the clearing cycle, each         A stream of one event a cycle around the         clear
counter                                   clear, and a read loaded at the next
                                          ``ctl_clk`` edge returns 1
Clearing edge                             Events in the cycles that end at *E*\ -1, *E*     clear
                                          and *E*\ +1, alone and together, and reads of
                                          ``CYCLES`` and ``LOOKUPS`` loaded at *E*\ -2,
                                          *E* and *E*\ +2 (30 clears)
Read that meets the clear                 Loaded at *E*, the count before the clear; at    clear
                                          *E*\ +2, the count since it; held by
                                          ``axi_rready`` past *E*, still the first
Writes that must not clear                Strobe 4'b1110 and 4'b0000, ``SCRATCH`` with     clear
                                          bit 4, misaligned 0x005, a counter address
Other ``CTRL`` bits                       Written as usual; ``COUNT_EN`` 0 with the        clear
                                          clear leaves every counter at 0, 0 to 1
                                          gives ``CYCLES`` 1 at *E*\ +2
Response held, back-to-back clears        ``axi_bready`` low four periods clears once;     clear
                                          a second clear counts and clears the events
                                          between the two edges
Channel order                             Data first and address first, with the port      clear
                                          values changed after each handshake
First clear after each reset              ``rst_n``: taken at *b*\ +5, clears at *b*\ +7;    resets
                                          ``axi_aresetn``: taken at *B*\ +4, clears at
                                          *B*\ +6
Clear pending under ``axi_aresetn``       Commit at *A* clears with no response; a         resets
                                          commit due at *A*\ +2 is discarded
Clear pending under ``rst_n``             No response, ``CTRL`` at 0x0000000F and          resets
                                          ``CYCLES`` counted from the release edge
========================================  ===============================================  ===========

Ten faults were planted one at a time in scratch copies of the RTL and
run against the two runs: a clear one core edge early, one late and two
late, an event counted in the clearing cycle, a clear repeated while
``axi_bvalid`` is high, a decode from the live ``axi_wdata`` or
``axi_awaddr`` instead of the held values, strobe bit 0 ignored, no
control-reset term, and a pending write that survives a core reset. Each
failed at least one run. The copies are not kept.

7.2 Expectations changed
------------------------

Three steps of ``test=axi`` write ``CTRL`` with bit 4 set and now expect
the clear, as the following table gives. No write was removed and no check
was relaxed.

==========================================  ==================================================
Step                                        Expectation in release 1.1
==========================================  ==================================================
``0xfffffff7`` with strobe 4'b0001          Clears every counter and writes ``COUNT_EN`` 0, so
                                            ``CYCLES`` stays exactly 0
``0xffffffff`` with every strobe            Clears and counting restarts, ``CYCLES`` exact.
                                            Every later counter check counts from this clear
Misaligned writes of 0xfffffff0 to 0x005    Refused, so nothing is cleared, ``CYCLES`` exact
to 0x007
==========================================  ==================================================

The bench's own prediction of the control reset moved. It let a write
commit at *A*\ +2 and discarded commits only from *A*\ +4, and it now
discards from *A*\ +2 as the interface definition (section 2.3) gives.
The reference model also counted multi-hits for lookups answered while
``LOOKUP_EN`` was 0, against block specification section 4.7, which the
new ``LOOKUP_EN`` case found (5 read against a model value of 43), and it
no longer does.

7.3 Results
-----------

The nine runs pass in the project's simulator and in the sign-off
command's bench check, and ``test=clear`` and ``test=resets`` also pass
with seeds 2, 3 and 7. The sign-off figures on the 1.1 RTL are given in
the following table.

=====================================================================  ====================================
Command                                                                Result
=====================================================================  ====================================
``signoff run signoff/menkib_rpf.toml --only bench,coverage``          Lines 99.6% (555 of 557), branches
                                                                       99.5% (183 of 184), PASS
``signoff run signoff/menkib_rpf.toml --only bench,mutants --seed 2``  29 of 30 and 18 of 20 caught, PASS
=====================================================================  ====================================

In the whole sign-off run of the release (run s12) the first draw caught
30 of 30 and 20 of 20, and every run passed on the synthesized and the
routed netlists of release 1.1. The second draw leaves the three survivors
of section 6, now at line 79 for ``INST_STALL``, and no new one.

7.4 Weaknesses
--------------

- The exact clearing edge is pinned by ``CYCLES`` and ``LOOKUPS`` only. The
  other counters rest on the streams of one event a cycle, which assume
  that the counting stage lags its port by at most 12 cycles (9 for
  ``REC_CAP``), and for ``RECORDS``, ``INSTALLS`` and the ``REC_*``
  counters the stream is checked only at the fill port.
- The model counts engine events where they cross the ports, so a clear
  under arbitrary traffic cannot be checked exactly, and every case ends
  with a clear of a quiet block. The random run writes no clear.
- The core reset is modelled loosely around a pending write: the bench
  drops every commit within three cycles of ``rst_n`` falling, and a
  response that a master could take when ``rst_n`` falls at the commit
  edge itself is not tested.
- "Taken as soon as the first response completes" in the back-to-back case
  is read as exactly one ``ctl_clk`` edge after that handshake, which the
  specification does not state.
- The planted faults were run in the project's simulator only.

The second of these points is met in release 1.2 (section 8) for the
random run.

8 Release 1.2
=============

Release 1.2 keeps the RTL of release 1.1 and lays it out anew with spare
cells and decap (block specification, sections 9.4 and 9.5). The
testbench changes in the random run only.

8.1 Clears in the random run
----------------------------

``test=random`` now writes ``COUNT_CLR`` 14 to 25 times a run: under
traffic, in quiet stretches (some after counting was held with
``COUNT_EN`` at 0), on the writes that turn each enable off and on, and 0
to 8 cycles before a core or control reset or in the first cycles after
its release. The other ``CTRL`` bits keep their values, bits 31 to 5 and
the strobes of bytes 1 to 3 are random, and decoy writes with bit 4 that
must not clear (strobe bit 0 low, ``SCRATCH``, a misaligned ``CTRL``, a
counter address) are mixed in. Over 20 seeds there were 362 clearing
commits, 168 of them under traffic, and 5 dropped or discarded by a reset.

The run reads all sixteen counters 13 to 22 times, in random order. The
reference model keeps totals that no clear resets and checks each read
against the counting delay of section 7.2 of the block specification, as
the following table gives.

===============================================  ===================================================
Counters                                         Check of a read after a clear
===============================================  ===================================================
``CYCLES``, ``LOOKUPS``, ``HITS``, ``REQUESTS``  Exact, from the read's loading edge
``LINES``, ``FILLS_DROP``, ``REC_CAP``,          Events counted one to two edges after their port
``REC_RANGE``                                    cycle
``RECORDS``                                      One to ten edges after the line's port cycle
``REC_OFF``                                      One to twelve edges
``MISSES``, ``MISS_TRACKED``, ``MISS_OFF``       One to twelve edges (assumed, no stage timed)
``MULTI_HITS``                                   Between the sure and the possible multi-hits of the
                                                 way compares that end three edges before the answer
``INSTALLS``                                     Records not yet written lie in a bank queue or in a
                                                 slot in use
``INST_STALL``                                   At most ``CYCLES``
===============================================  ===================================================

Over 100 full reads of six seeds the bounded counters were exact in 58
reads (``INSTALLS``, ``RECORDS``, ``MISSES``) to 100 (``REC_CAP``,
``REC_RANGE``), and ``INST_STALL`` in 10. At the end of the other seven
runs every bound collapses to the exact value that release 1.1 checked,
and their cycles and check counts are unchanged.

Eight faults were planted one at a time in scratch copies of the RTL, and
``test=random`` failed on each, in 13 to 20 of seeds 1 to 20: a clear one
core edge late, a clear that skips ``LINES``, ``INSTALLS``,
``MISS_TRACKED`` or ``REC_RANGE``, a clear only while ``COUNT_EN`` is 1, a
write strobe ignored, and a clear from any aligned address. The late clear,
``LINES``, ``COUNT_EN`` and strobe faults failed in Verilator as well. The
copies are not kept.

8.2 Results
-----------

In the whole sign-off of release 1.2 (run s14) the nine runs passed in
the bench check, and all eighteen gate-level runs passed, on the
synthesized netlist and on the routed one with its spare and tie cells.
Coverage was 99.6% of lines and 99.5% of branches, and the first mutant
draw caught 30 of 30 and 20 of 20. The second draw (``signoff run
signoff/menkib_rpf.toml --only bench,mutants --seed 2``) caught 29 of 30
and 18 of 20, with the survivors 23, 90 and 93 of section 6, which the
random run's clears do not reach.

8.3 Weaknesses
--------------

- Every counter but ``CYCLES``, ``LOOKUPS``, ``HITS`` and ``REQUESTS`` is
  checked against a bound after a clear under traffic. ``INSTALLS`` has a
  wide bound, because no deadline is set for a tier write, and
  ``INST_STALL`` was never above 0 in a random read, so it is in effect
  unchecked there.
- The twelve-edge lag of the miss path is assumed, not specified, and the
  one-edge lag of the port counters rests on every input being taken by a
  port register.
- A clear that skips ``MISS_OFF``, ``REC_OFF``, ``FILLS_DROP``,
  ``MULTI_HITS`` or ``INST_STALL`` was not planted. The last would escape
  the random run.
- The ``COUNT_EN`` fault escapes seed 2 of ``design.json``, so the random
  run's detection depends on its seed.
- The bench still drops any commit within three cycles of ``rst_n``
  falling.

9 Release 1.3
=============

Release 1.3 adds ``CTRL.RETURN_OFF`` (interface definition, sections 7.3
and 8.6). It is built for new base layers, with each lane's return kill at
the root of its install-side valid term and a carry-select ``REC_OFF``
whose returns sum is selected last by the group's entry into its queues
(ECO plan, section 9). The testbench and reference model changes were made as
``eco/release_1_3_bench.patch``, which the tree has since taken with the
RTL of release 1.3 and which stays as the record of the release. The same
patch applies to the metal-only attempt, which takes the function patch
alone. The model of section 9.1 for returns of unknown judging edge came
later and is in the tree alone. The tests were written from the interface definition and the
block specification.

9.1 Model
---------

The model judges every record at the edge at which the installer accepts
its group. It takes that edge from the ring schedule of the block
specification, section 7.2, as the following table gives for a line
accepted at edge *c*.

=================================================  ==========================
Step                                               Edge
=================================================  ==========================
Kept records of the line in the record queue       *c*\ +2
Ring write, four records a cycle from the queue's  *c*\ +3 or later, in order
head
Group read from the ring                           one edge after its write
Group accepted, each record judged                 two edges after its write
=================================================  ==========================

Outside a hold stretch (section 2) the model takes it, as its visibility
margin does, that no bank queue lacks room, so the judging edge of every
record is known when its line is accepted. A write
of ``RETURN_OFF`` that commits at edge *E* judges again under the new
value every return whose edge is *E*\ +1 or later, and a control reset
does the same at *A*\ +2. ``INSTALL_EN`` 0 discards the whole group,
``RETURN_OFF`` 1 its returns, which then need no queue room, and both
count in ``REC_OFF``. ``INSTALLS`` + ``REC_OFF`` = ``RECORDS`` is checked
at every quiet point where the counts are exact.

In a hold stretch the order of tier writes across banks decides when a
group finds room, and the specification leaves that order free (section
6.1), so the judging edge of a return that a change meets there is not
known. The order of judging is fixed, because groups are accepted one at
a time in ring order (interface definition, section 8.6). The changes of a
stretch divide the ring into segments, each judged under one value of the
bit, and the model keeps for each such return the set of segments in which
its group may have been accepted. The sets never decrease along the ring.
The observations in the following table narrow them.

==========================================  ======================================================
Observation                                 What it settles
==========================================  ======================================================
Line accepted at or after the change's      The return is judged under the new value
commit edge
Slot allocated to a new region at edge *t*  Every record up to the last record of the slot's
                                            previous region was judged by edge *t* (block
                                            specification, section 4.1)
Hit of type 6 during traffic, with only     The return was kept
one return in the set that can give it
Probe of the drained tier with a clear      The return's fate
view of its entry
``REC_OFF`` read at a settling point        The number of open returns that were discarded, when
                                            the model's range for the read is wide by those
                                            returns alone
Drain after the stretch                     Every return of the stretch was judged by then
==========================================  ======================================================

A return is settled once every segment left in its set gives it the same
fate. With a ``REC_OFF`` count the model keeps only the segments for which
the returns before and after it in the ring can still make up the count.
An empty set, or a count that no choice meets, fails the run. Lookups of a
bank with an open return are checked loosely meanwhile. The range of a
``REC_OFF`` read is also wide by each settled return that was kept while
its discard was possible since the last clear, and the model counts these
before it takes the reading. The settling point reads ``REC_OFF`` 16
cycles after its probes, so that the fates the probes settle lie behind
the counter's 12-cycle counting lag. The core reset step of the random run
settles open returns first, because the reset would discard them unjudged.
The schedule is taken up again once the engine has drained after the
stretch.

The testbench reads no signal inside the block. The sign-off's rules for a
testbench forbid it, and the synthesized and routed netlists keep only
register names, which differ from the RTL's, so a probe of the group's
acceptance would not build on them. The schedule was compared once with
the installer's ring read pointer in a probe copy of the testbench, which
is not kept: on the RTL of release 1.3, in the ten runs and random seeds 3
to 5, each of 52,536 records outside hold stretches was accepted at its
scheduled edge. A second probe copy, also not kept, compared the fate that
the model gave each return with the installer's return kill at the group's
acceptance, at the 16 settling points and at the end of random seeds 1 to
20. No fate differed, and the ends of the runs alone held 5,650 returns.

The same schedule gives the edges at which ``RECORDS`` (the ring write)
and ``REC_OFF`` (the judging edge) count. A read of either after a clear
under traffic is therefore checked exactly, while every event since the
clear has a known edge and ``COUNT_EN`` has stayed 1. Of the twelve
counters of section 8.3 that were checked against bounds, these two are
now exact outside hold stretches. The other ten keep their bounds,
because their counting stages (the fill port, the predecoder, the miss
path, the tier writes and the way compare) are not fixed by the
specification.

9.2 Tests
---------

The tests that the patch adds are given in the following table.

==========================  ================================================================
Run                         Content
==========================  ================================================================
``test=return_off``         read-back of bits 5 to 0 and 0 in bits 31:6 with each strobe;
                            returns in the tier keep hitting after the bit is set; five
                            conditional branches of one set beside discarded returns; a
                            region of returns alone frees its slot; the bit with
                            ``INSTALL_EN`` 0; the judging edge for a write of each
                            direction with the group at edge *E* and *E*\ +1, and for a
                            control reset at *A*\ +2 and *A*\ +3; the bit written while a
                            region of 16 records drains and while a group waits for room;
                            four sets and clears under traffic; each reset alone in
                            mid-traffic with the bit set, with an access on every port in
                            the first cycle after it; 31 groups of one to four returns,
                            whose sums carry ``REC_OFF`` out of bits 2:0 twelve times,
                            from 7 with each group size; ``INSTALL_EN`` 0 regions to 127
                            and 255, each followed by a group that carries into bit 7 or
                            bit 8, with ``REC_OFF`` read after every region; a clearing
                            write at edge *K* with a group of three returns accepted at
                            *K*\ -1, *K* and *K*\ +1 and ``REC_OFF`` at 7, which must
                            then read 0, 0 and 3; a branch beside a discarded return of
                            its bank, with one place left in the held queue, returned
                            from its group's edge; a region of twelve records whose
                            eight returns the bit discards, and one that ``INSTALL_EN``
                            0 discards whole, both with ``COUNT_EN`` 0, after which
                            ``RECORDS``, ``INSTALLS`` and ``REC_OFF`` must read exactly
                            as before while the tier shows the discards, then a third
                            region of the same lines with ``COUNT_EN`` 1, which must
                            raise them by 12, 4 and 8
``test=random``             bit 5 drawn with the other ``CTRL`` bits, in quiet writes and in
                            a step that flips it under traffic
others                      unchanged, with the workload's figures equal to release 1.2's
==========================  ================================================================

The testbench does not reach ``REC_OFF`` near its wrap (0xFFFF_FFF8 and
above). The counter is only cleared by the core reset and ``COUNT_CLR``,
and the testbench may not load it from inside the block, so it would take
about 2^32 discards. The wrap of every counter is proved instead (section
9.4).

9.3 Results
-----------

The figures below are of the run of 2026-12-22 on the release 1.3 tree
(``make r13-tree``) and on the metal-only tree (``make eco13-tree``),
both with this patch. The following table gives the sign-off commands.

=============================================================================  ===========================================
Command                                                                        Result
=============================================================================  ===========================================
``signoff run signoff/menkib_rpf_eco_all.toml --only design,bench``            Design PASS, 10 of 10 runs PASS in
                                                                               2.3 s of simulation
``signoff run signoff/menkib_rpf_eco.toml --only design,bench``                Design PASS, 10 of 10 runs PASS
``signoff run signoff/menkib_rpf_eco_all.toml --only faults``                  12 of 12 faults caught, PASS
``signoff run signoff/menkib_rpf_eco_all.toml --only coverage,mutants``        Lines 99.6% (566 of 568), branches
                                                                               99.5% (187 of 188), 30 of 30 and 20 of
                                                                               20 mutants caught, PASS
``signoff run signoff/menkib_rpf_eco_all.toml --only mutants --seed 2``        29 of 30 and 19 of 20 mutants caught,
                                                                               PASS
=============================================================================  ===========================================

The bench with the model of section 9.1 was run on the release 1.3 tree on
2026-12-22 with the sign-off commands of the following table, each with
``-j 4`` and an output folder of its own. The ten runs took 3.8 s of
simulation together, timed one after another on the bench check's
Verilator build, against the 40 s that the sign-off allows.

===================================================================================  ========================================
Command                                                                              Result
===================================================================================  ========================================
``signoff run signoff/menkib_rpf.toml --only lock,design,bench``                     Lock and design PASS, 10 of 10 runs PASS
``signoff run signoff/menkib_rpf.toml --only lock,design,bench,coverage,mutants``    Lines 99.6% (566 of 568), branches 99.5%
                                                                                     (187 of 188), 30 of 30 and 20 of 20
                                                                                     mutants caught, PASS
The same with ``--seed 2``                                                           29 of 30 and 19 of 20 mutants caught,
                                                                                     one more proved equivalent, PASS
===================================================================================  ========================================

The survivors of the second draw are 23 and 90 of section 6, which no
test can catch without a rule that the specification does not give
(section 6.1) or that follows from the design (section 6.2). The first
draw's mutant in the new logic, bit 21 of the ``REC_OFF`` increment
inverted, was caught by ``test=random +seed=1``.

The unknown returns of the runs are given in the following table, before
and after the model kept them as sets of segments (section 9.1). The
earlier figures are those of the first release 1.3 bench. The later ones
come from ``make bench-seeds`` of 2026-12-22 in the simulator, and the
``test=return_off`` row from the sign-off's bench check of the same day.
The first release 1.3 bench had also left 5 of 31 returns unknown in the
traffic case of ``test=return_off`` until the next core reset.

==============================================  ===============================  ===============================
Run or case                                     Before: judged again, unknown,   After: judged again, unknown,
                                                left open                        left open
==============================================  ===============================  ===============================
``test=return_off``, whole run                  29, 6, none                      29, 6, none
``test=random +seed=1`` and ``+seed=2``         9 and 3, 0, none                 9 and 3, 0, none
``test=random``, seeds 1 to 20                  85, 31 to 572 in 11 seeds, some  79, 3 to 72 in 11 seeds (299
                                                in seeds 7, 12, 14 and 16        in all), none
==============================================  ===============================  ===============================

The six unknown returns of ``test=return_off`` are those of the two cases
in which a group waits for a held queue, which the probes settle. In the
random run the unknown returns come from dense stretches, which the run
treats as hold stretches, with the bit flipped. The random run's stimulus
changed with the model, because its settling points depend on the open
returns, so the seeds of the two columns draw other traffic. Seeds 1 and 2
run 5,719 and 5,654 cycles.

The figures of each seed are given in the following table. Open means left
open at the end of the run, and lost means open when a core reset
discarded the records.

====  ==============  =======  ====  ====
Seed  Judged again    Unknown  Open  Lost
====  ==============  =======  ====  ====
1     9               0        0     0
2     3               0        0     0
3     2               25       0     0
4     0               39       0     0
5     0               0        0     0
6     6               0        0     0
7     2               72       0     0
8     3               50       0     0
9     0               0        0     0
10    9               12       0     0
11    3               0        0     0
12    7               19       0     0
13    12              0        0     0
14    0               37       0     0
15    0               18       0     0
16    7               7        0     0
17    4               3        0     0
18    7               0        0     0
19    3               0        0     0
20    2               17       0     0
====  ==============  =======  ====  ====

The same 20 seeds in the sign-off's Verilator build of the testbench
printed the same returns line and passed. ``make bench-seeds`` runs the
random test for seeds 1 to 20 in the simulator and fails on an error, a
time-out, a missing result line or a return left open or lost, and ``make
bench-seeds-selftest`` requires it to fail on two planted model defects:
one that never narrows a set (11 seeds fail with returns open) and one that
settles each probed return to the other fate (9 seeds fail the bench in
run b1). All 20 seeds pass on release 1.7's RTL (run b1).

The sign-off plants each fault of the following table in a copy of the
release 1.3 tree and requires a run of the testbench to fail, or for the
fault at bit 31 the counter proof of section 9.4.

======================================================  ================================================
Fault                                                   Caught by
======================================================  ================================================
``RETURN_OFF`` never written                            ``test=axi``, ``CTRL`` read-back
Discarded returns not counted in ``REC_OFF``            ``test=return_off``, ``REC_OFF`` 0 against 8
Discarded returns take a queue rank                     ``test=return_off``, branch of five in one set
Discarded returns do not complete for the slot          ``test=return_off``, slot kept
``l2_fill_ready`` one cycle early after a core reset    ``test=return_off``, fill at *b*\ +3
Carry out of bits 2:0 ignored                           ``test=return_off``, ``REC_OFF`` 0 against 8
No carry into bit 31 of the increment                   counter proof, ``counts_modulo`` (section 9.4)
Returns sum selected by ``group_accept``                ``test=axi``, ``REC_OFF`` after ``INSTALL_EN`` 0
Returns sum selected by ``group_valid``                 ``test=axi``, ``REC_OFF`` after ``INSTALL_EN`` 0
Kill left out of the rank and room                      ``test=return_off``, ``INSTALLS`` 24 against 16
Kill left out of the room                               ``test=return_off``, ``INSTALLS`` 24 against 16
Discarded-return count without lane 3                   ``test=return_off``, ``REC_OFF`` 6 against 8
======================================================  ================================================

The branch that coverage does not reach is the compactor's limit on ring
room of section 5. The first mutant draw holds one mutant in the new
logic, bit 21 of the ``REC_OFF`` increment inverted, which the random run
caught. The second holds one there, bit 8 of the counter's next value on
the branch that the group's entry selects, which ``test=resets`` caught.
Its survivors are 23 (bit 5 of a queue head's age key, section 6.1) and
90 (bit 2 of slot 2's line count, section 6.2), which the new tests do
not touch.

The sign-off's gate-level check of run s22 ran all ten runs of this
bench on the synthesized release 1.3 netlist and on the routed netlist of
the all-layer ECO, each from three random starts and from all ones, and
all 20 passed. The same run caught 11 of the 12 faults, 30 of 30 and 20
of 20 mutants, and covered 99.6% of lines and 99.5% of branches. The fault
in bit 31 of the increment, which that run left uncaught, is now caught by
the counter proof, and its row is removed from ``signoff/pending``. The
case of ``COUNT_EN`` 0 with discards was added after run s22. In run s24
the sign-off's gate-level check ran all ten runs of the bench, that case
included, on the synthesized netlist and on the routed netlist of release
1.3.1, and all 20 passed, with 12 of 12 faults caught.

The new case fails on a copy of the release 1.3 RTL in which ``REC_OFF``
takes a group's discarded returns with ``COUNT_EN`` 0, the selftest input
of section 9.4. ``test=return_off`` then stops with the following line,
and the nine other runs pass on that copy.

::

  BENCH FAIL cycle 13414: COUNT_EN 0, returns discarded by RETURN_OFF: RECORDS rose by 0,
  INSTALLS by 0 and REC_OFF by 8, expected 0, 0 and 0

9.4 Counter proof
-----------------

The testbench cannot bring a counter near its wrap, so the next value of
the sixteen counters is proved with SymbiYosys on the RTL of the release
1.3 tree. A property module reads one counter, any of the sixteen, through
the read port of ``rpf_event_counters`` and compares its value after each
core edge with its value *v* before it. The event ports and the starting
values are free, so every value of every counter is covered, the wrap
included, with every count *n* that the ports can carry in one cycle. The
properties are given in the following table.

==================  ==============================================  =====================
Property            Cycle that ends at the edge                     Value after the edge
==================  ==============================================  =====================
``reset_clears``    Core reset                                      0
``clear_wins``      Clear request with ``ctl_phase`` 1 (the         0
                    clearing edge), any ``COUNT_EN`` and events
``counts_modulo``   ``COUNT_EN`` 1                                  (*v* + *n*) mod 2^32
``disabled_holds``  ``COUNT_EN`` 0                                  *v*
==================  ==============================================  =====================

For ``REC_OFF``, *n* is the number of records that ``INSTALL_EN`` 0
discards, plus the discarded returns of a group in the cycle in which it
enters its queues. The proof assumes that the two never come in one cycle.
A second task proves that assumption on ``rpf_installer``, where a group
enters only with ``INSTALL_EN`` 1.

Both tasks are full proofs by k-induction (the smtbmc engine with Yices,
depth 2), from any start state. ``make counter-proof`` runs them on the
tree's ``rtl/`` as it stands, which is the target that the sign-off's
fault entry runs (until release 1.4 it ran on the release 1.3 tree that
make built, as ``make r13-counter-proof``). A counterexample, an
undecided induction or a missing status fails the target. ``make
counter-proof-selftest`` proves a copy of the counters in which
``REC_OFF`` takes a group's discarded returns with ``COUNT_EN`` 0, and
passes only on a counterexample to ``disabled_holds``. CI runs the proof
and the selftest. The following
table gives the results of 2026-12-22.

==============================================  ===========================================  ======
RTL                                             Result                                       Time
==============================================  ===========================================  ======
Release 1.3 tree                                Both tasks proved                            7 s
Planted fault without a carry into bit 31       Counterexample to ``counts_modulo``:         1 s
                                                ``REC_OFF`` at 0x7FFF_FFFD and 5 returns
                                                gave 2 for 0x8000_0002
Selftest copy, ``REC_OFF`` counting with        Counterexample to ``disabled_holds``         1 s
``COUNT_EN`` 0
==============================================  ===========================================  ======

Of the other planted faults, the proof also fails on the ignored carry out
of bits 2:0 (``counts_modulo``) and on the returns sum selected by
``group_accept`` or ``group_valid`` (the installer task).

9.5 Weaknesses
--------------

- Returns that a ``RETURN_OFF`` change meets in a hold stretch stay
  unknown until an observation settles them, and their banks' lookups are
  checked loosely meanwhile, because the specification leaves the order of
  tier writes across banks free. In seeds 1 to 20 every one was settled
  before the end of its run. The model does not use ``RECORDS`` reads,
  live ``REC_OFF`` reads or the lowest-free-slot rule, which could also
  bound judging edges.
- The sign-off runs seeds 1 and 2 only, which leave no return unknown. The
  other 18 seeds are run by ``make bench-seeds`` in the simulator, and were
  run once in the sign-off's Verilator build.
- The random run settles open returns before its core reset step, so no
  core reset of that run meets an open return. The reset cases of
  ``test=return_off`` still do.
- The ring schedule rests on the chain of the block specification,
  section 7.2, read as exact outside hold stretches. It was compared with
  the RTL once, in a probe copy that is not kept.
- The counter proof starts at the event ports and the clear request of
  ``rpf_event_counters``. Which events the block delivers there, at which
  edge, and the path of a ``CTRL`` write to the request are judged by the
  testbench alone, and no run brings a counter near its wrap in the whole
  block.
- A settled return leaves a counter's upper bound one higher until the
  next clear. A clear while a return is open leaves the ``REC_OFF`` count
  unused until every return is settled.
- The clear and queue-room cases time their lines by the same schedule,
  so an error in it would move the stimulus and the expectation together.
  Their exact ``REC_OFF`` and first-hit checks still fail on a wrong
  design.
- A core reset or a control reset at the edge of a group of returns is
  not pinned. The reset cases run under traffic and are checked at the
  next quiet point.
- Seeds 1 and 2 of the random run draw other stimulus than in release
  1.2, because bit 5 is drawn, and a clearing write never changes bit 5.
- The reset test saw ``l2_fill_ready`` first high in cycle *b*\ +3 after a
  core reset, one cycle after the *b*\ +2 that the interface definition
  then gave, on the release 1.2 and 1.3 RTL alike. The record ring's room
  flag is a register that the reset clears, so the first edge after the
  reset still loads the ready low. The base layers of release 1.2 fix that
  behaviour, so the interface definition, sections 2.2 and 9.1, now gives
  *b*\ +3, and the test pins the fill presented in cycle *b*\ +2 to edge
  *b*\ +3 exactly. The release 1.2 testbench does not check that edge.
