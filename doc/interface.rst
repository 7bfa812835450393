.. ===========================================================================
.. interface.rst : Menkib-RPF ports, registers and timing
.. ===========================================================================

===============================
Menkib-RPF interface definition
===============================

1 Ports
=======

Menkib-RPF faces the fetch unit on its north edge (lookup and BTB miss),
the L2 on its south edge (line request and line fill), and the core's
control master and the scan controller on its west edge (AXI4-Lite and
scan). This document gives what is seen at those ports and registers. The
function behind them (predecode, record cap, tier layout) is given in the
block specification, sections 4 and 5.

1.1 Timing conventions
----------------------

Cycle *n* is the core clock period that ends with rising edge *n* of
``clk``. A signal sampled at edge *n* is its value during cycle *n*, and a
register loaded at edge *n* drives its new value in cycle *n*\ +1. A
transfer on a valid/ready pair completes at an edge that samples both high.

The control port runs on ``ctl_clk``, whose rising edges are the ``clk``
edges that end a cycle in which ``ctl_phase`` is high. Those edges are
numbered as ``clk`` edges below.

1.2 Port list
-------------

The following table lists every port. The column "Reset" gives the value
that an output holds while the block is in core reset (section 2.2). A dash
marks a data output whose value has a meaning only while its valid is high.

=====================  ===  =====  =======  =====  =====  ===============================================
Port                   Dir  Width  Clock    Side   Reset  Function
=====================  ===  =====  =======  =====  =====  ===============================================
``clk``                in   1      --       north         Core clock, 1,111 ps, centre of the edge
``rst_n``              in   1      clk      north         Core reset, active low, synchronous
``lkp_valid``          in   1      clk      north         Lookup request
``lkp_pc``             in   48     clk      north         Lookup PC
``lkp_resp_valid``     out  1      clk      north  0      Lookup answered, five cycles after the request
``lkp_hit``            out  1      clk      north  0      Hit
``lkp_type``           out  3      clk      north  0      Branch type of the hit
``lkp_target``         out  48     clk      north  0      Branch target of the hit
``miss_valid``         in   1      clk      north         Main-BTB miss
``miss_pc``            in   48     clk      north         PC of the miss
``miss_ready``         out  1      clk      north  0      Miss taken when high with ``miss_valid``
``l2_req_valid``       out  1      clk      south  0      Line request
``l2_req_addr``        out  42     clk      south  --     Line address, PC[47:6]
``l2_req_tag``         out  5      clk      south  --     {slot[2:0], line[1:0]}
``l2_req_ready``       in   1      clk      south         Request taken by the L2
``l2_fill_valid``      in   1      clk      south         Line fill
``l2_fill_data``       in   512    clk      south         Line data, byte *k* on bits [8k+7:8k]
``l2_fill_tag``        in   5      clk      south         Tag of the request that the fill answers
``l2_fill_ready``      out  1      clk      south  0      Fill taken when high with ``l2_fill_valid``
``axi_aresetn``        in   1      ctl_clk  west          Control reset, active low, synchronous
``axi_awvalid``        in   1      ctl_clk  west          Write address valid
``axi_awready``        out  1      ctl_clk  west   0      Write address ready
``axi_awaddr``         in   12     ctl_clk  west          Write address, word aligned
``axi_wvalid``         in   1      ctl_clk  west          Write data valid
``axi_wready``         out  1      ctl_clk  west   0      Write data ready
``axi_wdata``          in   32     ctl_clk  west          Write data
``axi_wstrb``          in   4      ctl_clk  west          Byte strobes
``axi_bvalid``         out  1      ctl_clk  west   0      Write response valid
``axi_bready``         in   1      ctl_clk  west          Write response ready
``axi_bresp``          out  2      ctl_clk  west   --     OKAY (2'b00) or SLVERR (2'b10)
``axi_arvalid``        in   1      ctl_clk  west          Read address valid
``axi_arready``        out  1      ctl_clk  west   0      Read address ready
``axi_araddr``         in   12     ctl_clk  west          Read address, word aligned
``axi_rvalid``         out  1      ctl_clk  west   0      Read data valid
``axi_rready``         in   1      ctl_clk  west          Read data ready
``axi_rdata``          out  32     ctl_clk  west   --     Read data
``axi_rresp``          out  2      ctl_clk  west   --     OKAY (2'b00) or SLVERR (2'b10)
``ctl_phase``          out  1      clk      west   1      High in the cycle that ends with a ``ctl_clk`` edge
``scan_en``            in   1      clk      west          Scan shift enable, 0 in functional mode
``scan_in``            in   16     clk      west          Scan chain inputs
``scan_out``           out  16     clk      west   --     Scan chain outputs
=====================  ===  =====  =======  =====  =====  ===============================================

2 Clocks and resets
===================

2.1 Control clock
-----------------

``ctl_clk`` is made inside the block from ``clk`` and is not a port. Outside
core reset ``ctl_phase`` alternates every cycle, and a ``ctl_clk`` edge
coincides with every ``clk`` edge that ends a cycle in which ``ctl_phase``
is high. The control master runs on ``clk``. It must change its AXI outputs
only at ``ctl_clk`` edges and sample the block's AXI outputs only at
``ctl_clk`` edges, because the port budget of the AXI interface counts on
a full ``ctl_clk`` period.

2.2 Core reset
--------------

Let the port sample ``rst_n`` low at edge *a* and high again at edge *b*.
The reset acts at edges *a*\ +1 to *b*, where every register of the core
domain loads its reset value, and normal operation starts at edge *b*\ +1.
The divider's gate is held open from edge *a*\ +1 on, and the control
domain takes the core reset into a ``ctl_clk`` register, so it loads its
reset values at every ``ctl_clk`` edge from *a*\ +2 (*a*\ +3 when
``ctl_phase`` is low in cycle *a*\ +1) to *b*\ +1. ``rst_n`` must
therefore be sampled low at two successive edges at least. After a reset
of two edges with ``ctl_phase`` low in cycle *a*\ +1, the core uses the
earlier ``CTRL`` in cycle *b*\ +1, and ``CYCLES`` does not count that
cycle if ``COUNT_EN`` was 0.

The lookup response outputs, ``miss_ready``, ``l2_req_valid``,
``l2_fill_ready`` and the AXI ready and valid outputs are the AND of their
registers with the inverted reset register of their domain. Those of the
core domain fall in cycle *a*\ +1, and no miss, request or line completes
at edge *a*\ +1. The AXI outputs fall with the reset of the control domain,
and a control transfer that completes before then is cancelled with the
rest of the control state. The data outputs are driven by registers alone
and still carry the values loaded at edge *a* in cycle *a*\ +1. From cycle
*a*\ +1 on the outputs are as the following table gives.

============================  ============================================================
Output                        Over a core reset
============================  ============================================================
``lkp_*`` outputs             0 from cycle *a*\ +1 to cycle *b*\ +5
``miss_ready``                Low from cycle *a*\ +1 until the sweep ends, high no later
                              than cycle *b*\ +260
``l2_req_valid``              Low from cycle *a*\ +1 until a miss is accepted after the
                              sweep
``l2_fill_ready``             Low from cycle *a*\ +1 to cycle *b*\ +2, high from cycle
                              *b*\ +3 (the record queue is empty; the queue's room flag
                              is itself a register that the reset clears, so the first
                              edge after the reset, *b*\ +1, still loads it low)
AXI ready and valid outputs   Low from the cycle after the first ``ctl_clk`` edge that
                              samples the core reset (cycle *a*\ +2 or *a*\ +3) to
                              cycle *b*\ +3
``ctl_phase``                 High from cycle *a*\ +2 to cycle *b*\ +1, low in cycle
                              *b*\ +2, then alternating
``ctl_clk`` edges             Every ``clk`` edge from *a*\ +2 to *b*\ +1, then *b*\ +3,
                              *b*\ +5 and every second edge
============================  ============================================================

After release the installer sweeps the tier, one row a cycle for 256
cycles, and ``STATUS`` bit 0 is 1 from the reset until the sweep ends.
``CTRL`` is 0x0000000F, ``SCRATCH`` is 0 and every counter is 0.

The ``ctl_clk`` period that ends at edge *b*\ +1 is one ``clk`` period long
and is the last one in reset, so the control domain captures no input at
that rate. The first full ``ctl_clk`` period ends at edge *b*\ +3, where
the ready outputs are loaded high, and the first AXI transfer can complete
at edge *b*\ +5.

2.3 Control reset
-----------------

Let the port sample ``axi_aresetn`` low at ``ctl_clk`` edge *A* and high
again at ``ctl_clk`` edge *B*. The control domain's reset acts at the
``ctl_clk`` edges from *A*\ +2 to *B*, and normal operation starts at
*B*\ +2. Every AXI ready and valid output is gated with the reset register,
so it is low in every ``ctl_clk`` period that ends at a reset edge
(*A*\ +2 to *B*) and no control transfer completes at such an edge.
``CTRL`` returns to 0x0000000F and ``SCRATCH`` to 0 at edge *A*\ +2. The
rest of the block keeps running, and the counters are neither cleared nor
stopped by the reset. A write of ``COUNT_CLR`` that committed at edge *A*
or earlier has cleared them, whether or not its response was given, and
one that would commit at edge *A*\ +2 or later is discarded.
Edges *A* and *B* are ``ctl_clk`` edges and are numbered, like every edge
here, in ``clk`` edges.

2.4 Modes
---------

In functional mode ``scan_en`` is 0. In scan shift ``scan_en`` is 1,
``clk`` runs at 10,000 ps, every clock gate is open, so ``ctl_clk`` has an
edge at every ``clk`` edge, and the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]``. ``scan_out`` is tied low in the RTL and carries the chains
only in the netlist stitched after placement.

3 Fetch lookup
==============

A lookup is sampled at edge *n* when ``lkp_valid`` is high and the block is
outside core reset (section 9.1 gives the lookups that a core reset
loses). It is answered in cycle *n*\ +5, where
``lkp_resp_valid`` is 1 with ``lkp_hit``, ``lkp_type`` and ``lkp_target``.
A lookup can be sampled at every edge, and none is stalled or refused. In a
cycle in which ``lkp_resp_valid`` is 0, the other three outputs are 0.

The tier is indexed by the lookup PC as the following table gives. PC[47:32]
and PC[1:0] are not compared, so PCs that differ only there get the same
entry.

=======  ========================
Field    PC bits
=======  ========================
bank     PC[3:2] xor PC[5:4]
set      PC[11:4]
tag      PC[31:12]
=======  ========================

A lookup hits when a pending record of its bank has its set and tag, or
when a way of its bank holds a valid entry with its set and tag. A pending
record wins over the ways, and of several pending records the one that
entered the bank queue last wins. Of several ways the lowest wins whole,
and ``MULTI_HITS`` counts one for every lookup in which more than one way
hit. The pending set is defined in section 8.1.

On a hit ``lkp_hit`` is 1, ``lkp_type`` is the branch type (1 to 6, block
specification, section 4.4) and ``lkp_target`` is {lookup PC[47:42],
target[41:2], 2'b00}. An indirect branch (types 4 to 6) is stored with
target 0, so its ``lkp_target`` is {lookup PC[47:42], 42'b0}. Without a
hit, during the sweep, and while ``CTRL.LOOKUP_EN`` is 0, the lookup is
answered with ``lkp_hit``, ``lkp_type`` and ``lkp_target`` all 0.

The records of a region are returned by every lookup sampled at edge
*c*\ +12 or later, where edge *c* accepts the region's last line on the
fill bus, provided that no bank queue has been full since the region
buffers were last empty. They stay visible until a later install into the
same bank, set and way replaces them. A bank that lookups take every cycle
receives no install, its queue fills and the installer stops. A stopped
installer leaves records in the region buffers, and these drain only while
fewer than four records a cycle arrive. No record is lost.

4 BTB miss
==========

A miss is accepted at an edge that samples ``miss_valid`` and
``miss_ready`` high, and only accepted misses have an effect.
``miss_ready`` is high only outside core reset and the sweep, and only when
a slot is certain to be free for any miss that it accepts. ``MISSES``
counts every accepted miss.

The region of a miss is PC[47:8], compared on all 40 bits, and its missed
line is PC[7:6]. An accepted miss is dropped, and makes no request, in
either of these cases:

- ``CTRL.MISS_EN`` is 0 (counted in ``MISS_OFF``).
- Its region equals the region of a slot in use, or of an earlier accepted
  miss that is still being allocated (counted in ``MISS_TRACKED``).

Otherwise the miss takes the lowest free slot of the eight. The slot stays
in use until all four of its lines have been accepted and predecoded and
every kept record of the region has entered a bank install queue or has
been discarded by ``CTRL.INSTALL_EN`` or ``CTRL.RETURN_OFF`` (section
8.6). A later miss to the region
is then accepted as new. ``STATUS`` bits [15:8] show the slots in use, bit
8 + *s* for slot *s*.

5 L2 request
============

Each allocated slot makes four requests, the missed line first and then the
others in ascending order modulo four (missed line 2 gives lines 2, 3, 0,
1). Slots request in the order in which their misses were accepted, and all
four requests of one slot go before any of the next slot's. A request
drives ``l2_req_addr`` = {PC[47:8], line} and ``l2_req_tag`` = {slot,
line}, and the valid, address and tag are held until the edge that samples
``l2_req_ready`` high. That edge sets the outstanding bit of the slot and
line, and ``REQUESTS`` counts it. A core reset withdraws a request that is
waiting for ``l2_req_ready`` (section 9.1).

6 L2 fill
=========

A fill is accepted at an edge that samples ``l2_fill_valid`` and
``l2_fill_ready`` high. ``l2_fill_ready`` is low in core reset, in the two
cycles after it (section 2.2), and while the record queue has no room for
another line. Lines of one region, and of different regions, may return in
any order.

A fill whose tag has its outstanding bit set clears the bit, is counted in
``LINES`` and is predecoded as that slot's line. Slot *i* of the line is
``l2_fill_data[32i+31:32i]`` at PC = {region, line, i[3:0], 2'b00}. A fill
whose tag has no outstanding bit set is dropped and counted in
``FILLS_DROP``. Such a fill carries the tag of a slot not in use, of a line
not yet requested, or of a request already answered. The L2 must return or
drop every line requested before a core reset within the 256-cycle sweep,
or be reset with the engine, so that a fill for a request made before a
core reset is always dropped.

7 Control port
==============

7.1 Transfers
-------------

The control port is an AXI4-Lite slave with 32-bit data and 12-bit
addresses on ``ctl_clk``, without PROT signals. Every access is one aligned
word. The port takes one write and one read at a time. The write address
and write data are accepted independently, and the write response follows
once both are taken. The read data follows the read address at the next
``ctl_clk`` edge at the earliest.

The responses are given in the following table.

==================================  ==========================  =======  ========
Access                              Effect                      Data     Response
==================================  ==========================  =======  ========
Read of a register                  value of the register       value    OKAY
Write of ``CTRL`` or ``SCRATCH``    bytes with ``axi_wstrb``    --       OKAY
                                    set are written
Write of a read-only register       ignored                     --       OKAY
Read of an unmapped address         none                        0        SLVERR
Write of an unmapped address        ignored                     --       SLVERR
Read, address bits [1:0] not 0      none                        0        SLVERR
Write, address bits [1:0] not 0     ignored                     --       SLVERR
==================================  ==========================  =======  ========

7.2 Register map
----------------

The following table gives the registers. Every other address is unmapped.

=======  ============  ======  ==========  =================================================
Offset   Name          Access  Reset       Content
=======  ============  ======  ==========  =================================================
0x000    IDENT         RO      0x52504601  Block identifier
0x004    CTRL          RW      0x0000000F  Enables and counter clear (section 7.3)
0x008    STATUS        RO      --          Sweep and slot state (section 7.3)
0x00C    SCRATCH       RW      0x00000000  32 bits for the control software, no effect
0x100    CYCLES        RO      0           Core cycles
0x104    MISSES        RO      0           Misses accepted on the port
0x108    MISS_TRACKED  RO      0           Misses dropped, region already tracked
0x10C    MISS_OFF      RO      0           Misses dropped, ``MISS_EN`` 0
0x110    REQUESTS      RO      0           Line request handshakes
0x114    LINES         RO      0           Fills accepted with an outstanding tag
0x118    FILLS_DROP    RO      0           Fills dropped, tag not outstanding
0x11C    RECORDS       RO      0           Records written into the region buffers
0x120    REC_CAP       RO      0           Records dropped by the region cap
0x124    REC_RANGE     RO      0           Records dropped, target[47:42] out of range
0x128    REC_OFF       RO      0           Records discarded by ``INSTALL_EN`` or ``RETURN_OFF``
0x12C    INSTALLS      RO      0           Writes into the tier, sweep excluded
0x130    INST_STALL    RO      0           Cycles in which the installer waited for a bank queue
0x134    LOOKUPS       RO      0           Lookups answered
0x138    HITS          RO      0           Lookups answered with a hit
0x13C    MULTI_HITS    RO      0           Lookups in which more than one way hit
=======  ============  ======  ==========  =================================================

7.3 Fields
----------

The fields of ``CTRL`` and ``STATUS`` are given in the following table.

========  ======  ==============  =====  ==========================================================
Register  Bits    Name            Reset  Effect
========  ======  ==============  =====  ==========================================================
CTRL      0       MISS_EN         1      0: every accepted miss is dropped
CTRL      1       INSTALL_EN      1      0: records are discarded instead of entering a bank queue
CTRL      2       LOOKUP_EN       1      0: every lookup is answered with no hit
CTRL      3       COUNT_EN        1      0: the counters hold their values
CTRL      4       COUNT_CLR       0      1: every counter is cleared (section 7.4). Not stored,
                                         read as 0
CTRL      5       RETURN_OFF      0      1: records of type 6 (return) are discarded instead of
                                         entering a bank queue (section 8.6). From release 1.3
CTRL      31:6    --              0      Read as 0
STATUS    0       sweep           1      1 from core reset until the sweep ends
STATUS    7:1     --              0      Read as 0
STATUS    15:8    slots in use    0      Bit 8 + *s* is 1 while slot *s* is in use
STATUS    31:16   --              0      Read as 0
========  ======  ==============  =====  ==========================================================

A write of ``CTRL`` commits at the ``ctl_clk`` edge at which
``axi_bvalid`` rises, and the core domain uses the new value from the core
edge that coincides with that edge at the latest, so before the write
response handshake. Section 8.6 gives the exact edge for ``INSTALL_EN``
and ``RETURN_OFF``. With *E* the commit edge, a miss accepted at edge *E*
or later is judged under the new ``MISS_EN``, a lookup sampled at edge
*E*\ +1 or later is answered under the new ``LOOKUP_EN``, and the events
of cycle *E*\ +1 and later count under the new ``COUNT_EN``. Earlier ones
use the old value. Bits 3 to 0 and bit 5 are written with
``axi_wstrb[0]``. Release 1.2 has no ``RETURN_OFF``: its bit 5 reads 0 and
a write of it has no effect.

7.4 Counters
------------

The sixteen counters are 32 bits wide and wrap. They count in the core
domain while ``CTRL.COUNT_EN`` is 1, during the sweep too, and are cleared
by the core reset and by ``CTRL.COUNT_CLR``. A read of a counter returns its
value at the ``ctl_clk`` edge that loads the read data. Two reads of a
counter that is counting, with no clear between them, therefore return
values that do not decrease (modulo wrap), and each value lies between the
counts at the read's address handshake and at its data handshake.

A write of ``CTRL`` with ``axi_wstrb[0]`` and bit 4 set clears every counter
at the core edge that coincides with the ``ctl_clk`` edge at which the write
commits (the clearing edge), and writes bits 3 to 0 as any write does. The
clear wins over counting, so the events of the cycle that ends at the
clearing edge are lost, and the events of every later cycle count from 0
under the new ``COUNT_EN``. ``MISSES``, ``MISS_TRACKED`` and ``MISS_OFF``
count a miss, and ``LINES`` and ``FILLS_DROP`` a fill, in the cycle after
the edge that accepts it, so one accepted at the clearing edge counts after
the clear. ``REQUESTS`` counts a request in the cycle that ends at its
handshake, and ``LOOKUPS``, ``HITS`` and ``MULTI_HITS`` count a lookup in
the cycle in which it is answered.

A counter read whose data is loaded at the clearing edge or earlier
returns the count from before the clear, and one loaded later returns the
count since the clear. The outcome is fixed by these edges, and a master
with a counter read outstanding while its clearing write commits can get
either value. A read whose address is sent after the clearing write's
response returns the count since the clear.

When the block is idle (no slot in use, every queue empty), ``COUNT_EN``
has been 1 since the last core reset, and every clear since then was
written while the block was idle, the counters obey these relations,
counted from the last reset or clear:

- ``REQUESTS`` is four times the number of misses that took a slot.
- ``LINES`` + ``FILLS_DROP`` is the number of fills accepted.
- ``INSTALLS`` + ``REC_OFF`` = ``RECORDS``.
- ``HITS`` and ``MULTI_HITS`` are at most ``LOOKUPS``.

8 Requests that meet
====================

8.1 Lookup and pending install
------------------------------

Let a lookup be sampled at edge *n*. Its R1 is cycle *r* = *n*\ +1, in which
it addresses the macros of its bank, and the macros capture that address
at edge *r*. A write issued in cycle *w* is captured by its macro at edge
*w*. The pending set of the lookup is every entry of its bank queue in
cycle *r*, plus every write issued to its bank in cycles *r*\ +1 and
*r*\ +2.

The following table gives the outcome for a record *X* with the lookup's
bank, set and tag, for every position of *X* around its macro write.

==============================================  ==================================================
Position of *X*                                 Lookup sampled at edge *n*
==============================================  ==================================================
Not in its bank queue in cycle *r* (still in    Not returned. The lookup answers from the macro
the record queue or the ring, or entered at     and the rest of the pending set.
edge *r* or later), written in cycle *r*\ +3
or later
Entered its bank queue at edge *r* or later,    Returned, from the writes in the pending set
and written in cycle *r*\ +1 or *r*\ +2
In its bank queue in cycle *r* (entered at      Returned, from the queue entries in the pending
edge *r*\ -1 or earlier), written in cycle      set
*r*\ +1 or later
Written in cycle *r*                            Cannot occur. The lookup holds the bank in cycle
                                                *r*, and the bank takes no write.
Written in cycle *r*\ -1                        Returned by the macro read at edge *r*
Written in cycle *r*\ -2 or earlier             Returned by the macro read, unless a later write
                                                into the same set and way was issued by cycle
                                                *r*\ -1
==============================================  ==================================================

A record is therefore returned by every lookup whose R1 comes after the
cycle in which the record entered its bank queue. A pending record with
another tag does not hide the lookup's entry in the way that the record
will replace. That entry is returned by every lookup whose R1 comes before
the cycle of the replacing write, and by none whose R1 comes after it.

While two copies of one branch exist, the lookup sees the following:

- A newer copy in the pending set wins over an older copy in a way.
- Once the newer copy is written, both ways hit. The lower of the two ways
  wins whole, which can be the older copy, and ``MULTI_HITS`` counts each
  such lookup.

8.2 Installs into one set
-------------------------

The following table gives the outcome when installs meet in one bank or
one set.

===================================  ===========================================================
Case                                 Outcome
===================================  ===========================================================
Way of an install                    The way pointer of the bank is 0 after reset and advances
                                     by one for each install into the bank, so the *k*-th
                                     install into a bank after reset (from 0) goes to way
                                     *k* mod 4. The way does not depend on the other banks or
                                     on how installs pair into cycles.
Two installs into one bank in one    Written into different ways, the older record into the
cycle                                pointer's way and the newer into the next. They may be
                                     for the same set.
Install into a way in use            The entry is replaced, whatever it held.
Two records with one set and tag     Both are written. If their install numbers in the bank
                                     differ by a multiple of four, the second replaces the
                                     first in the same way. Otherwise two ways hold the
                                     branch, later lookups hit both, the lowest way wins
                                     whole and ``MULTI_HITS`` counts. This arises for a
                                     region filled again after its slot was released, and
                                     for regions whose PCs differ only in PC[47:32].
Lookup and install in one bank in    The lookup takes the bank and the install waits.
one cycle
===================================  ===========================================================

8.3 Misses and region slots
---------------------------

The following table gives the outcome of a miss that meets a region already
known to the block. In every case ``MISSES`` counts the miss.

========================================  ===========================================================
Miss                                      Outcome
========================================  ===========================================================
Any miss while ``CTRL.MISS_EN`` is 0      Dropped, counted in ``MISS_OFF``
Region of a slot in use                   Dropped, counted in ``MISS_TRACKED``, no request
Region of an earlier accepted miss still  Dropped, counted in ``MISS_TRACKED``, no request
being allocated (the same region in two
successive misses)
Region of a slot that has been released   Accepted as new. It takes the lowest free slot, requests
                                          all four lines again, and its records are installed
                                          again (section 8.2)
Region held in the tier but in no slot    Accepted as new. The tier is not searched for a miss
Regions that differ only in PC[47:32]     Different regions, each allocated on its own
========================================  ===========================================================

8.4 Fills and the tag state
---------------------------

The following table gives the outcome of fills with each kind of tag.

=============================================  ===========================================================
Fill                                           Outcome
=============================================  ===========================================================
Tag with its outstanding bit set               Taken as that slot's line, bit cleared, ``LINES``
Fill accepted at the edge that takes its       Taken as that slot's line, ``LINES``
request
Tag of a slot not in use                       Dropped, ``FILLS_DROP``
Tag of a line of a slot in use that has not    Dropped, ``FILLS_DROP``
been requested yet
Second fill with the tag of one request        Dropped, ``FILLS_DROP``, while the bit stays clear
Second fill with the tag of one request,       Taken as the new region's line, since the tag's bit is
after the slot was reused and that line        set again
requested again
Fill for a request made before a core reset,   Taken and dropped, ``FILLS_DROP``
during the sweep
Fill for a request made before a core reset,   Dropped if the tag's bit is clear. If a new request has
after the sweep                                set it, the fill is taken as the new line, which the L2
                                               rule of section 6 excludes
Fill presented during core reset               Not taken, ``l2_fill_ready`` is low
=============================================  ===========================================================

8.5 Control port
----------------

The following table gives the outcome where control accesses meet each
other or the engine.

=============================================  ============================================================
Case                                           Outcome
=============================================  ============================================================
Read of a counter that is counting             Its value at the ``ctl_clk`` edge that loads the read data
                                               (section 7.4)
Write of ``CTRL`` while the engine runs        The new value is used no later than the edge given in
                                               section 7.3
Write of ``CTRL`` with ``axi_wstrb[0]`` 0      ``CTRL`` is unchanged and no counter is cleared, because
                                               all its bits lie in byte 0. The response is OKAY.
Clearing write and an event counted in the     The event is lost. The counter is 0 after the clearing
cycle that ends at the clearing edge           edge and counts from the next cycle (section 7.4).
Clearing write and a counter read              The pre-clear count if the read data is loaded at the
                                               clearing edge or earlier, whenever its data handshake
                                               comes, else the count since the clear
Read of ``CTRL`` or ``SCRATCH`` whose data is  The value from before the write
loaded at the edge at which a write to it
commits
Access at offsets 0x005 to 0x007               Refused with SLVERR, reads 0 and writes nothing
Write address and data in different cycles     Both are accepted, and the response follows the later one
=============================================  ============================================================

8.6 Install enables and record types
------------------------------------

The installer judges the records of a group in the cycle in which it takes
the group from the region buffers, which ends at the core edge at which
the group is accepted. A record is discarded, and counted in ``REC_OFF``,
if ``INSTALL_EN`` is 0 in that cycle, or if ``RETURN_OFF`` is 1 and the
record's type is 6 (return). Every other record of the group enters its
bank queue at that edge, and a discarded record needs no room in a queue.
A group whose kept records do not fit waits, with its returns, and is
judged again in the cycle in which it is taken. A write of ``CTRL`` that
commits at ``ctl_clk`` edge *E* therefore applies to every group accepted
at core edge *E*\ +1 or later, and a group accepted at edge *E* or earlier
was judged under the old value. Groups are accepted one at a time in the
order of their records in the region buffers (block specification, section
4.5), so in that order every return judged under the old value comes before
every return judged under the new one.

Each reset alone clears ``RETURN_OFF`` with the rest of ``CTRL``. A core
reset discards every record in flight (section 9.1), so the first groups
after it are judged with ``RETURN_OFF`` 0. A control reset alone clears the
bit at ``ctl_clk`` edge *A*\ +2 while the engine runs (section 9.2), so a
group accepted at core edge *A*\ +3 or later keeps its returns, and one
accepted at *A*\ +2 or earlier was judged under the value from before the
reset.

The following table gives the outcome where a change of these bits meets
records.

=============================================  ============================================================
Case                                           Outcome
=============================================  ============================================================
``RETURN_OFF`` 1, group with returns and       The returns are discarded into ``REC_OFF``, the others
other records                                  enter their queues in the same cycle, in their order
``RETURN_OFF`` 1 and ``INSTALL_EN`` 0          Every record is discarded and counted once in ``REC_OFF``
Write of ``RETURN_OFF`` committing at edge     Groups accepted at edge *E* or earlier are judged under the
*E* while a region's records drain             old value, later groups under the new one
Return already in a bank queue when            Installed and counted in ``INSTALLS``
``RETURN_OFF`` is set
Return entry already in the tier               Hits until a write replaces it or a core reset sweeps
                                               the tier
Records of a region whose returns are          The slot is released when its last record has entered a
discarded                                      queue or been discarded, as for kept records
=============================================  ============================================================

9 Resets in mid-traffic
=======================

9.1 Core reset alone
--------------------

With ``rst_n`` sampled low at edge *a* and high at edge *b* while
``axi_aresetn`` stays high, each interface behaves as the following table
gives. Everything in flight inside the block (tracked regions, outstanding
bits, lines, records and queued installs) is discarded at edge *a*\ +1,
and the sweep then clears the tier.

==============  ==================================================  ================================================
Interface       During the reset                                    First access after it ends
==============  ==================================================  ================================================
Fetch lookup    Lookups sampled at edges *a*\ -4 to *b* get no      The lookup sampled at edge *b*\ +1 is answered
                response. ``lkp_resp_valid`` is low in cycles       at edge *b*\ +6, with no hit because the sweep
                *a*\ +1 to *b*\ +5.                                 runs.
BTB miss        ``miss_ready`` is low from cycle *a*\ +1. A miss    ``miss_ready`` rises when the sweep ends, no
                accepted at edge *a* or earlier is lost with the    later than cycle *b*\ +260. A miss in its first
                regions.                                            cycle is accepted.
L2 request      ``l2_req_valid`` is low from cycle *a*\ +1. A       No request until a miss is accepted after the
                request waiting for ``l2_req_ready`` is withdrawn   sweep.
                in cycle *a*\ +1. Requests taken at edge *a* or
                earlier are forgotten.
L2 fill         ``l2_fill_ready`` is low in cycles *a*\ +1 to       A fill presented in cycle *b*\ +2 is taken at
                *b*\ +2. Lines accepted at edge *a* or earlier are  edge *b*\ +3, and during the sweep it is
                discarded.                                          dropped into ``FILLS_DROP``.
Control port    Ready and valid outputs are low from cycle *a*\ +2  The first full ``ctl_clk`` period ends at edge
                or *a*\ +3 to cycle *b*\ +3. Every outstanding      *b*\ +3. A request presented in it is accepted
                                                                    at edge *b*\ +5. A ``COUNT_CLR`` write taken
                                                                    then clears at edge *b*\ +7.
                transaction is cancelled, and no response is given
                for an address or data taken before the reset
                acts. ``CTRL`` and ``SCRATCH`` return to their
                reset values and the counters to 0. A
                ``COUNT_CLR`` write that has not committed is
                cancelled.
``ctl_phase``   High from cycle *a*\ +2 to cycle *b*\ +1.           Low in cycle *b*\ +2, then alternating.
==============  ==================================================  ================================================

The control master is in the core's reset domain. It must discard its
outstanding transactions on ``rst_n`` and issue them again after release,
and keep its AXI valid outputs low through cycle *b*\ +1 (section 2.2).

9.2 Control reset alone
-----------------------

With ``axi_aresetn`` sampled low at ``ctl_clk`` edge *A* and high at
``ctl_clk`` edge *B* while ``rst_n`` stays high, each interface behaves as
the following table gives.

==============  ==================================================  ================================================
Interface       During the reset                                    First access after it ends
==============  ==================================================  ================================================
Control port    A transfer at edge *A*\ +2 is discarded. Ready and  A request presented in the ``ctl_clk`` period
                valid outputs are low in the ``ctl_clk`` periods    that ends at edge *B*\ +2 is accepted, at edge
                that end at edges *A*\ +2 to *B*\ +2, and a         *B*\ +4 at the earliest. A ``COUNT_CLR``
                                                                    write taken then clears at edge *B*\ +6.
                response not yet given is not given. ``CTRL``
                returns to 0x0000000F and ``SCRATCH`` to 0 at
                edge *A*\ +2.
Fetch lookup,   Unchanged, except that ``CTRL`` is back to all
BTB miss, L2    enabled with ``RETURN_OFF`` 0 (section 8.6).
Counters        Keep counting and are not cleared by the reset.
                A ``COUNT_CLR`` write that committed at edge
                *A* or earlier has cleared them. One that would
                commit at *A*\ +2 or later is discarded.
``ctl_phase``   Unchanged, alternating.
==============  ==================================================  ================================================
