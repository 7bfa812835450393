.. ===========================================================================
.. model_check.rst : Murphi models of the tag protocol and install pipeline
.. ===========================================================================

==============================
Menkib-RPF model checking
==============================

1 Models
========

Two places in the engine let requests meet on one resource. The L2 tag
{slot, line} is reused by every region that takes the slot, so a fill must
never be taken for a request that it does not answer, most of all across a
core reset. The bank install queues and the lookup pipeline read and write
the same tier rows in overlapping cycles, so a lookup must see every record
queued before it addresses its bank. Each is described by a small Murphi
model, checked exhaustively by rumur at the smallest size at which the
requests collide.

``make model`` (the include ``model/model.mk``) translates each model into
``build/model/``, compiles the verifier with ``cc -O2 -mcx16`` on four
threads and runs it. The target fails when a model reports an error, when it
runs past 300 seconds, or when a variant that breaks a rule no longer
reports its counterexample. It is not part of CI. The two models and their
variants are listed in the following table.

=========================  ====================  ===================================================
Run                        Source                Content
=========================  ====================  ===================================================
tag_protocol               tag_protocol.m        Tracker, L2 and core reset, as messages
install_lookup             install_lookup.m      Install queues, tier and lookup R0 to R4, per cycle
lookup_two_banks           install_lookup.m      Two banks, two records
lookup_match_r3            install_lookup.m      Pending queue match in R3, writes of R1 + 1 only
lookup_match_r1_only       install_lookup.m      Pending queue match in R1, no write part
tag_late_old_lines         tag_protocol.m        L2 keeps a line from before the reset past the sweep
tag_duplicate_fill         tag_protocol.m        L2 may return a line twice
lookup_newest_copy         install_lookup.m      Lookup must return the newest of two copies
lookup_match_r3_short      install_lookup.m      Pending queue match in R3, no write part
=========================  ====================  ===================================================

The last four are expected to fail. Each is made from its source by
changing one constant.

2 Tag protocol model
====================

2.1 Content
-----------

The model holds the region tracker of the block specification, sections
4.1 to 4.3, and an L2 that takes each request and returns its line in any
order after any delay. Misses arrive at any time outside reset and the
sweep. A miss to a region held by a slot in use is dropped, and any other
miss takes the lowest free slot. Slots issue their lines in the order in
which their misses were accepted, the missed line first. Each request sets
the outstanding bit of its slot and line, and each fill is checked against
it. A taken fill passes through a line stage (predecode, two lines deep,
which also closes ``l2_fill_ready``) and leaves zero or one record, which
later enters a bank queue. The installer takes the region of each record
from its slot at that point, as in the specification. A slot is released
once all its lines are counted and it has no record in flight.

A core reset can come at any point. It frees every slot, clears the line
stage and the records, and turns every line held by the L2 into a line
requested before the reset. The engine then stays in reset, runs the sweep
(fills are taken and dropped) and accepts misses again only when the sweep
ends. The L2 may return or drop a line from before the reset at any time.
Under the integration rule of section 3.2 the sweep ends only after the L2
holds no such line. An L2 that is reset with the engine is the case in
which it drops them all.

Every fill carries the region whose data it holds. A fill with its
outstanding bit clear is dropped and counted, as section 4.3 states, and is
an error unless it answers a request made before a reset or repeats a line.

2.2 Size
--------

The model has two slots, two lines a region and three regions, with the
regions as a symmetric type. Two slots are the least at which one slot
issues behind another and at which a slot is reused while the other is
busy. Two lines are the least at which the order "missed line first, then
ascending modulo the line count" differs from ascending order (missed line
1 gives 1, 0), and at which a region has a line outstanding while another
is counted. With three regions both slots hold different regions while a
third miss waits. Core resets are limited to two in a run, so that the
progress property below means something (a reset always frees every slot).

2.3 Properties
--------------

The model checks the following properties.

============================  =================================================================
Property                      Check
============================  =================================================================
Ownership and data            A taken fill holds the data of the region in its slot, and a
                              record enters a bank queue only while its slot holds the region
                              that it was predecoded for
Stale fill                    A fill from before a core reset, or a repeated one, is never
                              taken (it is dropped and counted)
Lost fill                     A fill of an outstanding request is never dropped
Request order                 Each slot requests its lines once each, missed line first, and
                              no slot requests a line while a slot accepted earlier has lines
                              left to request
Reset                         No line is requested in reset or during the sweep
Bookkeeping                   Outstanding bits equal the requests held by the L2, and a free
                              slot has no bit set, no line in predecode and no record in flight
Progress                      From every state a state with every slot free can be reached
                              (rumur liveness). With no reset left this needs every accepted
                              miss to finish its lines and records
============================  =================================================================

2.4 Left out
------------

The model does not hold the clock. A request, a fill check and a release
are single steps, and slot allocation takes no cycle. ``CTRL.MISS_EN`` and
``CTRL.INSTALL_EN`` are absent, and so are the region cap and the record
counts (a line leaves zero or one record). Eight slots and four lines are
not checked, and nor is a reset that starts one cycle later for the L2 than
for the engine (section 7).

3 Install and lookup model
==========================

3.1 Content
-----------

The model steps one core cycle at a time. In each cycle the fetch unit may
present a lookup PC and the compactor may write one record into the ring.
The model holds the ring, the per-bank install queues, the round-robin way
pointer of each bank, every tier entry, the lookup registers R0 to R4 and
the sweep row. Within a cycle the following happens, with every decision
taken from the registers at the start of the cycle:

- During the sweep, one row of every way of every bank is written invalid.
- The lookup in R0 takes its bank (R1), unless the cycle is a sweep cycle.
  It compares its set and tag with every entry of the bank queue (the queue
  part of the pending set) and captures the macro row.
- Every bank not taken writes up to two records from the head of its queue,
  into the way of the pointer and the next one.
- The lookups in R2 and R3 compare the writes of this cycle in their bank
  (the write part of the pending set, the two cycles after R1).
- In R3 the newest pending match wins, and otherwise the lowest hitting way.
- The installer reads up to two records from the ring head, in order, into
  their bank queues. A record whose queue has no room stops the read for
  itself and every record behind it.

A core reset can come in any cycle, the sweep included. It clears the ring,
the queues, the pointers and the lookup registers, but not the tier. The
engine stays in reset for one cycle and then sweeps. At power-on every tier
entry is valid, with one tag, so that a row missed by the sweep would hit.

Records are numbered in ring order. The number and the PC of each record are
reference values of the model, and the tier keeps the number beside the tag
so that a returned record can be named.

3.2 Size
--------

The checked model has one bank, two ways, two sets, two tags, a queue of
two entries, a ring of two records and three records in a run. Two ways and
a third record are the least at which a record replaces another in a set,
two sets the least at which the pending match must compare the set, and a
queue of two the least at which a bank writes twice in one cycle. Three
records also allow two copies of one branch beside a third record. The
two-bank run takes two records so that it fits the time limit. It adds a
lookup that holds one bank while the other writes, and a full queue of one
bank that stops records for the other. Tags and banks are symmetric types.

3.3 Properties
--------------

The model checks the following properties.

======================  ======================================================================
Property                Check
======================  ======================================================================
Data                    A returned record has the lookup's bank, set and tag, was queued
                        after the last core reset, and is never power-on contents
Order and visibility    Let *r* be the newest record of the lookup's PC that is in the bank
                        queue or the tier in the cycle of R1. The lookup returns *r*, a newer
                        record of its PC, or the record in a lower way that the multi-hit rule
                        of section 4.7 picks
Single port             No bank is read and written in one cycle, by lookup, installer or
                        sweep
Sweep                   Every entry is invalid in the cycle after the sweep ends
No record lost          A record is appended only to a queue with room, and the ring takes a
                        record only when it has room
Drain                   Four cycles without lookups and records leave the ring and every
                        queue empty
======================  ======================================================================

The drain property replaces a liveness check (see section 5). With three
cycles it fails, so four is the bound at this size. It shows that a bank that lookups hold every cycle stops the
installer without losing a record, and that nothing waits once lookups go
elsewhere.

3.4 Left out
------------

The model does not hold the type, target or region of a record (a record is
its number and PC), ``CTRL.LOOKUP_EN``, ``CTRL.INSTALL_EN``, the multi-hit
counter, the limit of four writes a cycle over all banks (never reached with
one or two banks), the 12-cycle visibility budget and the compactor. It
keeps a reset for exactly one cycle, since a longer reset changes nothing
that a second reset does not. Four banks, four ways, 256 sets and the real
queue and ring depths are not checked.

4 Decisions
===========

The specification left the following points open. Each is taken as shown
in both models, and should be written into the block specification.

==========================  ===================================================================
Point                       Decision
==========================  ===================================================================
Lookup near the sweep       A lookup whose R1 falls in a sweep cycle does not address the
                            macros and returns no hit. A lookup sampled in the last sweep
                            cycle has its R1 after the sweep and reads the tier
Ring read stop              The installer reads the ring in order. A record whose bank queue
                            has no room stops the read of itself and of every later record
Queue room                  Room is counted from the queue at the start of the cycle, so a
                            write in the cycle does not make room for a record in that cycle
Installer writes            Every bank that is not taken and not swept writes as many records
                            as it may (two), older record into the pointer's way
End of the reset window     The integration rule of section 3.2 covers every request taken by
                            the L2 until the engine's reset takes effect
Requests cut by reset       A request still waiting for ``l2_req_ready`` when the reset takes
                            effect is withdrawn and was never made
==========================  ===================================================================

5 Results
=========

The following table gives the figures of one ``make model`` run on four
threads (one thread for the variants that must fail, which stop at their
first error). Times are wall-clock seconds of the verifier alone, with
other jobs on the machine.

=========================  ==========  ===========  =======  ===================================
Run                        States      Rules fired  Seconds  Result
=========================  ==========  ===========  =======  ===================================
tag_protocol               10,257      39,162       <1       pass
install_lookup             392,880     10,208,040   11       pass
lookup_two_banks           545,498     44,724,836   62       pass
lookup_match_r3            392,880     10,208,040   12       pass
lookup_match_r1_only       392,880     10,208,040   9        pass
tag_late_old_lines         726         2,132        <1       stale fill taken (6.1)
tag_duplicate_fill         1,878       5,775        <1       repeated fill taken (6.2)
lookup_newest_copy         123,169     2,305,338    11       older copy returned (6.3)
lookup_match_r3_short      52,052      745,238      4        queued record missed (6.4)
=========================  ==========  ===========  =======  ===================================

The whole target took 2 minutes 27 seconds, compilation included. The
three lookup runs with one bank have the same state count because the
pending match does not change the state, only the result checked in R3.
The liveness check that the drain property replaced took 214 seconds at
this size.

6 Counterexamples and test cases
================================

Each counterexample below is the run of a variant, written out in cycles or
steps, with the directed testbench case that it gives.

6.1 Line from before a reset, after the sweep
---------------------------------------------

Variant tag_late_old_lines lets the sweep end while the L2 still holds a
line requested before the reset. The shortest run is:

1. A miss to region A (missed line 0) takes slot 0, and the request with
   tag {0, 0} is taken by the L2.
2. A core reset comes, and the sweep ends with that line still in the L2.
3. A miss to region B (missed line 0) takes slot 0, and the request with
   tag {0, 0} is taken.
4. The L2 returns A's line 0 with tag {0, 0}. The outstanding bit is set,
   so A's code is predecoded as B's line 0.

The run that the make target prints has A equal to B (the stale fill is
still an error there). The outstanding bits cannot detect this fill, so the
integration rule of section 3.2 is required and not merely advised. Test
case: a core reset with two lines outstanding, the L2 holding one of them
past the sweep is a protocol error that the testbench must flag, and a
conforming L2 that returns it during the sweep gets it dropped and counted
in ``FILLS_DROP``. A miss that reuses the slot then fills correctly.

6.2 Repeated fill after the slot asks again
-------------------------------------------

Variant tag_duplicate_fill lets the L2 return a line a second time at any
later point. The run is:

1. A miss takes slot 0, line 0 is requested and filled.
2. Slot 0 is freed (by a core reset in the printed run, or by release after
   its last record, which the model also finds with resets turned off).
3. A new miss takes slot 0 and requests line 0 again.
4. The L2 repeats the first fill of line 0. The outstanding bit is set, so
   it is taken.

A repeated fill is dropped only while its outstanding bit is clear. Section
4.3 should say that the L2 must never return a line twice, and that the
drop of a repeated fill is a check with that limit. Test case: a repeated
fill before the slot is freed is dropped and counted in ``FILLS_DROP``, and
the predecoder sees the line once.

6.3 Older copy of a refilled branch
-----------------------------------

Variant lookup_newest_copy asks that a lookup return the newest copy of its
branch. With one bank and the sweep over in cycle 2:

1. Cycles 3 and 4: the compactor writes records 1 and 2, both with set 0
   and tag T (a region filled twice, or two records of one PC).
2. Cycle 5: record 1 is written into way 0. Cycle 6: record 2 is written
   into way 1.
3. Cycle 6: a lookup of the PC is sampled. Its R1 is cycle 7, and both
   ways hit.
4. Cycle 9: the lowest way wins, so record 1 is returned.

A lookup whose R1 falls while record 2 is still queued returns record 2
from the pending set, so the result goes from new back to old once the
write completes. This
agrees with the multi-hit rule of section 4.7 and with the note in section
4.6 on a region filled twice, but not with the last sentence of the pending
paragraph of section 4.7, which says a record is returned until a write
into its bank, set and way replaces it. That sentence should end "... or
until an older entry with its tag in a lower way of the set is found
instead". Test case: fill a region, let it complete, fill it again with one
target changed, and check that a lookup returns the new target while it is
pending and the old one after its write, with ``MULTI_HITS`` counting.

6.4 Pending match in R3 without the write part
----------------------------------------------

Variant lookup_match_r3_short makes the queue match against the queue of
the R3 cycle and leaves out the writes. The run is:

1. Cycle 3: record 1 (set 0, tag T) is written into the ring. It enters the
   bank queue at the end of cycle 4.
2. Cycle 4: a lookup of the PC is sampled. Its R1 is cycle 5, where the
   record is queued and the bank write is held off.
3. Cycle 6: record 1 is written. The macro read of cycle 5 did not see it.
4. Cycle 7 (R3): the record is no longer queued and the write is not
   compared, so the lookup misses.

The pending set of section 4.7 (queue in the R1 cycle plus the writes of
the two cycles after) passes. So does a match made in R3 against the queue
of that cycle plus the writes of the cycle after R1 alone
(lookup_match_r3), and a match made in R1 with no write part at all
(lookup_match_r1_only). The RTL may take any of these. Test case: a record
enters its bank queue, a lookup of its PC takes the bank in the next cycle,
and the record is written in the cycle after that. The lookup must hit.

7 Open points
=============

The rule that the L2 drops or returns old lines is tied to the engine's
reset in the models. ``rst_n`` is registered at the port and acts one edge
later, so an L2 that takes ``rst_n`` directly could reset one cycle before
the engine and then take a request that the engine still makes. The
integration notes should state that the L2 takes no request in the cycle
after it samples ``rst_n`` low, or reset it from the same register. Neither
model checks timing, the 12-cycle visibility budget or the full sizes.
