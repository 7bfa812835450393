.. ===========================================================================
.. spec.rst : Menkib-RPF block specification
.. ===========================================================================

==============================
Menkib-RPF block specification
==============================

1 Overview
==========

Menkib-RPF is the region prefill engine of one server core. When the core's
main BTB misses, the fetch unit sends the missing 48-bit PC to the engine. The
engine fetches the aligned 256-byte region that holds the PC from the L2 as
four 64-byte lines, predecodes every 32-bit instruction slot of each line,
compacts the branches into records and installs them into a prefetch BTB tier
of 4,096 entries. The fetch unit looks the tier up with one PC every cycle and
gets hit, branch type and target five cycles later.

The block is one flat level, ``menkib_rpf``, in ASAP7 at 900 MHz
(1,111 ps). It holds about 50,000 standard cells and twenty SRAM macros:
sixteen ``fakeram_256x64`` for the tier and four ``fakeregfile_64x64`` region
buffers.

A cycle below is the core clock period that ends with a rising edge of
``clk``. Edge *n* ends cycle *n*, and a signal "sampled at edge *n*" is its
value during cycle *n*.

2 Ports
=======

Every input is captured by a register at the port, and every output is
driven by a register, apart from the small amount of handshake logic noted
in the table. Port prefixes fix the edge of the block and the timing budget.
The following table lists the ports.

=====================  ===  =====  ========  ==========================================
Port                   Dir  Width  Clock     Function
=====================  ===  =====  ========  ==========================================
``clk``                in   1      --        Core clock, 1,111 ps
``rst_n``              in   1      clk       Core reset, active low, synchronous
``lkp_valid``          in   1      clk       Lookup request
``lkp_pc``             in   48     clk       Lookup PC
``lkp_resp_valid``     out  1      clk       Lookup response, five cycles after the request
``lkp_hit``            out  1      clk       Lookup hit
``lkp_type``           out  3      clk       Branch type of the hit, 0 without a hit
``lkp_target``         out  48     clk       Branch target of the hit, 0 without a hit
``miss_valid``         in   1      clk       Main-BTB miss
``miss_pc``            in   48     clk       PC of the miss
``miss_ready``         out  1      clk       Miss accepted when high with ``miss_valid``
``l2_req_valid``       out  1      clk       Line request
``l2_req_addr``        out  42     clk       Line address, PC[47:6]
``l2_req_tag``         out  5      clk       Request tag {slot[2:0], line[1:0]}
``l2_req_ready``       in   1      clk       Request taken by the L2
``l2_fill_valid``      in   1      clk       Line fill
``l2_fill_data``       in   512    clk       Line data, byte *k* on bits [8k+7:8k]
``l2_fill_tag``        in   5      clk       Tag of the request that the fill answers
``l2_fill_ready``      out  1      clk       Fill taken when high with ``l2_fill_valid``
``axi_aresetn``        in   1      ctl_clk   Control-port reset, active low, synchronous
``axi_awvalid``        in   1      ctl_clk   AXI4-Lite write address channel
``axi_awready``        out  1      ctl_clk
``axi_awaddr``         in   12     ctl_clk
``axi_wvalid``         in   1      ctl_clk   AXI4-Lite write data channel
``axi_wready``         out  1      ctl_clk
``axi_wdata``          in   32     ctl_clk
``axi_wstrb``          in   4      ctl_clk
``axi_bvalid``         out  1      ctl_clk   AXI4-Lite write response channel
``axi_bready``         in   1      ctl_clk
``axi_bresp``          out  2      ctl_clk
``axi_arvalid``        in   1      ctl_clk   AXI4-Lite read address channel
``axi_arready``        out  1      ctl_clk
``axi_araddr``         in   12     ctl_clk
``axi_rvalid``         out  1      ctl_clk   AXI4-Lite read data channel
``axi_rready``         in   1      ctl_clk
``axi_rdata``          out  32     ctl_clk
``axi_rresp``          out  2      ctl_clk
``ctl_phase``          out  1      clk       High in the core cycle that ends with a rising edge of ``ctl_clk``
``scan_en``            in   1      clk       Scan shift enable, also opens every clock gate
``scan_in``            in   16     clk       Scan chain inputs
``scan_out``           out  16     clk       Scan chain outputs, tied low in the RTL
=====================  ===  =====  ========  ==========================================

The control clock ``ctl_clk`` is not a port. It is made inside the block and
its rising edges coincide with every second rising edge of ``clk``. The
master of the control port runs on ``clk`` and uses ``ctl_phase`` to find
the edges at which the control port samples its inputs and changes its
outputs.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has one clock pin. The following table gives the clocks.

=========  =========  ===================================================================
Clock      Period     Source
=========  =========  ===================================================================
clk        1,111 ps   Port ``clk``
ctl_clk    2,222 ps   Clock gate on ``clk``, enabled every second cycle by a register
clk        10,000 ps  Scan shift, port ``clk``, every clock gate held open by ``scan_en``
=========  =========  ===================================================================

The divider register toggles every core cycle outside reset and drives the
enable of the gate that makes ``ctl_clk``. The same register drives
``ctl_phase``. While the core reset is active the enable is forced high, so
``ctl_clk`` runs at the ``clk`` rate and every control register loads its
reset value. No path is timed at that rate, because only constants are
captured. Every other clock gate's enable is also forced high while its
domain is in reset.

3.2 Resets
----------

Both resets are synchronous and active low, and each is registered once at
the port before it fans out: ``rst_n`` on ``clk`` and ``axi_aresetn`` on
``ctl_clk``. A reset therefore acts from the second edge of its clock after
the port samples it low, and ends at the second edge after the port samples
it high. The lookup response outputs, ``miss_ready``, ``l2_req_valid``,
``l2_fill_ready`` and the AXI ready and valid outputs are the AND of their
registers with the inverted reset register of their domain, so no port
completes a transfer at an edge at which the logic behind it is in reset
(interface definition, sections 2.2 and 9.1). The following table gives
what each reset does.

===============  ========================  ============================================  ==================================================
Reset            Resets                    While asserted                                After release
===============  ========================  ============================================  ==================================================
``rst_n``        the whole block, the      ``miss_ready``, ``l2_req_valid``,             The sweep writes every row of every tier macro
                 control domain included   ``l2_fill_ready``, ``lkp_resp_valid``,        invalid, one row a cycle for 256 cycles. Lookups
                                           ``lkp_hit`` and every AXI ready and valid     are answered with no hit and ``miss_ready`` is low
                                           output are low. ``ctl_phase`` is high every   until the sweep ends. Fills are taken and dropped,
                                           cycle. Lookups get no response. Outstanding   because no request is outstanding. ``miss_ready``
                                           AXI transactions are cancelled.               is high no later than 260 cycles after ``rst_n``
                                                                                         is sampled high, and a miss in that first cycle is
                                                                                         accepted.
``axi_aresetn``  the control domain alone  ``CTRL`` returns to its reset value (all      An AXI request presented in the first ``ctl_clk``
                                           enabled) and ``SCRATCH`` to 0. Every AXI      cycle after release is accepted.
                                           ready and valid output is low. The engine
                                           and its counters keep running (section 5).
===============  ========================  ============================================  ==================================================

A core reset cancels every outstanding AXI transaction. The master of the
control port is in the core's reset domain and must discard its outstanding
transactions on ``rst_n`` and issue them again after release. The L2 must
return or drop every line requested before a core reset within the 256-cycle
sweep, or be reset with the engine.

3.3 Modes
---------

The block has two modes, selected by ``scan_en`` as the following table
gives.

======  =========  ============================================================
Mode    scan_en    Clocks
======  =========  ============================================================
func    0          ``clk`` at 1,111 ps, ``ctl_clk`` at 2,222 ps
shift   1          ``clk`` at 10,000 ps, every clock gate open
======  =========  ============================================================

4 Function
==========

4.1 Misses and region slots
---------------------------

A miss is accepted at an edge that samples ``miss_valid`` and ``miss_ready``
high. Its region is PC[47:8]. The region tracker holds eight region slots. An
accepted miss is dropped when ``CTRL.MISS_EN`` is 0 (counted in
``MISS_OFF``), or else when its region equals the region of a slot in use or
of an earlier accepted miss that is still being allocated (counted in
``MISS_TRACKED``). Otherwise it takes the lowest free slot, and the slot's
missed line is PC[7:6].

``miss_ready`` is high only outside reset and the sweep, and only when a
slot is certain to be free for any miss that it accepts.

A slot stays in use until all four of its lines have been accepted and
predecoded and every kept record of the region has entered a bank install
queue, or has been discarded by ``CTRL.INSTALL_EN`` or
``CTRL.RETURN_OFF``. The region is then no longer tracked, and a later miss to it is accepted as new.

4.2 Line requests
-----------------

Each slot requests its four lines, the missed line first and then the others
in ascending order modulo four (missed line 2 gives 2, 3, 0, 1). Slots issue
their requests in the order in which their misses were accepted, and all of
one slot's requests go before the next slot's. A request is one handshake on
the request channel with ``l2_req_addr`` = {PC[47:8], line} and
``l2_req_tag`` = {slot, line}. The valid, address and tag are held until
``l2_req_ready`` is sampled high. Each request sets the outstanding bit of
its slot and line.

4.3 Fills
---------

A fill is accepted at an edge that samples ``l2_fill_valid`` and
``l2_fill_ready`` high. Lines of one region, and of different regions, may
return in any order. A fill whose tag has its outstanding bit set clears the
bit and is predecoded. A fill whose tag has no outstanding bit set, a
duplicate or a fill for a request made before a core reset, is dropped and
counted in ``FILLS_DROP``. ``l2_fill_ready`` is low in reset, in the two
cycles after it (the queue's room flag is itself a register that the reset
clears), and while the record queue has no room for another line.

The outstanding bits catch a repeated or stale fill only while the bit of
its tag is clear. Once the slot has been released and its tag requested
again, a repeat of an old fill cannot be told from the new one, so the L2
must answer every request exactly once, and must return or drop every line
requested before a core reset within the 256-cycle sweep (section 3.2). The
model check of the tag protocol gives a counterexample for each rule left
out.

4.4 Predecode
-------------

A line holds sixteen 32-bit slots. Slot *i* is ``l2_fill_data[32i+31:32i]``
at PC = {region, line, i[3:0], 2'b00}. A slot whose bits [1:0] are not 2'b11
is a compressed encoding and is not a branch. The classification is:

=====  ====================  ===========================================================
Type   Name                  Encoding
=====  ====================  ===========================================================
0      none                  any other encoding (no record)
1      conditional branch    opcode 1100011, funct3 000, 001, 100, 101, 110 or 111
2      direct jump           opcode 1101111, rd not x1 or x5
3      direct call           opcode 1101111, rd x1 or x5
4      indirect jump         opcode 1100111, funct3 000, rd not x1 or x5, rs1 not x1 or x5
5      indirect call         opcode 1100111, funct3 000, rd x1 or x5
6      return                opcode 1100111, funct3 000, rd not x1 or x5, rs1 x1 or x5
7      reserved              never produced
=====  ====================  ===========================================================

A direct branch (types 1 to 3) has the target PC + immediate, computed over
all 48 bits with the immediate sign-extended. Its record is dropped, and
counted in ``REC_RANGE``, when target[47:42] differs from
PC[47:42]. An indirect branch (types 4 to 6) has the target 0 in its record.

The records that remain are kept in slot order, up to a cap of 32 a region.
Every record of the missed line is kept. Records of the other three lines are
kept, in the order in which the lines are accepted and in slot order within a
line, until sixteen of them have been kept in the region. Later ones are
dropped and counted in ``REC_CAP``.

``PREDECODE_SLOTS`` is the number of slot decoders (16; 8 to 16 allowed).
At 16 the predecoder takes one line a cycle.

4.5 Compaction and region buffers
---------------------------------

Kept records enter a record queue of at least 16 records, a line at a time,
when the queue has room for the whole line. The compactor takes up to four
records a cycle from the head of the queue, whatever their lines and
regions, and writes them into the four region buffers, which form one ring
of 256 records in compaction order: record *k* goes to buffer *k* mod 4, row
(*k*/4) mod 64. A region-buffer word is:

=======  ==========  =================================
Bits     Field       Meaning
=======  ==========  =================================
63:52    --          0
51:49    slot        region slot
48:43    offset      PC[7:2]
42:40    type        branch type
39:0     target      target[41:2]
=======  ==========  =================================

4.6 Install
-----------

The installer reads up to four records a cycle from the ring, as soon as
they are written, completes each with its region from the tracker, and
appends it to the install queue of its bank. Each bank has its own queue
of 16 records and takes at most two writes a cycle, into different ways,
and at most four writes are made in all in one cycle. Queues of eight
records held the dense case (four branches a line, a lookup every cycle)
to 3.56 installs a cycle, and 16 records hold it at four. The installer stops reading the ring
while a bank queue lacks room.

A record is discarded instead of entering its queue while ``INSTALL_EN``
is 0, and from release 1.3 also when ``RETURN_OFF`` is 1 and its type is 6
(return), because the core predicts returns from its own return-address
stack. Both are judged in the cycle in which the group is accepted, per
record, so a group's returns leave it while its other records enter their
queues. A discarded record needs no room in a queue, is counted in
``REC_OFF`` and counts for the release of its slot as an installed one.

The tier has four banks of four ways of 256 sets. For a PC, the bank is
PC[3:2] xor PC[5:4] and the set is PC[11:4]. Bank *b* way *w* is one
``fakeram_256x64``. An entry is:

=======  ==========  =================================
Bits     Field       Meaning
=======  ==========  =================================
63       valid       entry holds a branch
62:60    type        branch type
59:40    tag         PC[31:12]
39:0     target      target[41:2]
=======  ==========  =================================

The way of each write is given by a round-robin pointer per bank, which is
0 after reset and advances by one for each write into the bank. Of two
writes in one cycle the older record takes the pointer's way and the newer
the next. A write replaces the entry whatever it held, so a region filled
again can hold a branch in two ways of one set.

A lookup takes its bank in the cycle in which it addresses the macros, and
the bank then takes no write in that cycle (demand lookups win every
conflict). A bank that lookups take every cycle takes no install. Its queue
then fills, and the installer stops until the bank is free again.

4.7 Lookup
----------

A lookup sampled at edge *n* (``lkp_valid`` high, outside reset) is answered
at edge *n*\ +5: ``lkp_resp_valid`` is high in cycle *n*\ +5 with the result.
Lookups are never stalled. The stages are:

=====  =============================================================================
Stage  Work
=====  =============================================================================
R0     port register (edge *n*)
R1     bank and set address to the four way macros of the bank (captured at *n*\ +1)
R2     macro read and tag compare in the bank (registered at *n*\ +2)
R3     way select and merge with the pending-install match (registered at *n*\ +3)
R4     output register (*n*\ +4), driven in cycle *n*\ +5
=====  =============================================================================

A way hits when its entry is valid and its tag equals PC[31:12]. The tag
leaves out PC[47:32], so two regions that differ only there share entries.
When more than one way hits, the lowest way wins whole and ``MULTI_HITS``
counts one, also when a pending record wins. With ``CTRL.LOOKUP_EN`` at 0
no hit and no multi-hit is counted.
The pending set of a lookup is every entry of its bank's install queue in
the cycle of its R1, plus every write issued to its bank in the two cycles
after R1. A pending record with the lookup's set and tag wins over a macro
hit, and of several the newest wins. A record is therefore returned by
every lookup whose R1 comes after the cycle in which the record enters its
bank queue, until a later write into its bank, set and way replaces it,
or until the record has been written and an older entry with its tag in a
lower way of the set wins as the lowest hitting way. A region filled again
while its first copy is installed can therefore return the new target while
the new record is pending and the old one after it is written.

On a hit, ``lkp_type`` is the entry's type and ``lkp_target`` is
{lookup PC[47:42], target[41:2], 2'b00}. An indirect branch (types 4 to 6)
has the target field 0, so its ``lkp_target`` holds only the lookup's
PC[47:42] and carries no meaning. Without a hit, during the sweep, or
when ``CTRL.LOOKUP_EN`` is 0, ``lkp_hit``, ``lkp_type`` and ``lkp_target``
are 0. When ``lkp_resp_valid`` is low all three are 0.

4.8 Visibility
--------------

The records of a region are returned by every lookup sampled at edge
*c*\ +12 or later, where edge *c* accepts the region's last line, provided
that no bank queue has been full since the region buffers were last empty
(section 4.6). The budget follows from the record queue: the line enters it
behind at most 16 records, and the compactor moves four records a cycle
(section 7.2).

4.9 Reset sweep
---------------

After a core reset the installer writes every row of all sixteen macros with
zeros, one row a cycle, rows 0 to 255. The sweep owns every bank until it
ends: lookups in that time do not address the macros and are answered on
schedule with no hit, and ``miss_ready`` is low.

5 Control port
==============

The control port is an AXI4-Lite slave with 32-bit data and 12-bit
addresses on ``ctl_clk``. Every access is one aligned word: an address
whose bits [1:0] are not 0 is refused with SLVERR, reads 0 and writes
nothing. It takes one write
and one read at a time. The write address and data channels are accepted
independently, and the response follows once both are taken. The read data
follows the read address at the next ``ctl_clk`` edge at the earliest.

Unmapped addresses read as 0 with SLVERR (2'b10), and writes to them are
ignored with SLVERR. Writes to read-only registers are ignored with OKAY.
``axi_wstrb`` selects the bytes written.

The register map is given in the following table.

=======  ============  ======  ===========  =================================================
Offset   Name          Access  Reset        Content
=======  ============  ======  ===========  =================================================
0x000    IDENT         RO      0x52504601   Block identifier
0x004    CTRL          RW      0x0000000F   [0] MISS_EN, [1] INSTALL_EN, [2] LOOKUP_EN,
                                            [3] COUNT_EN, [4] COUNT_CLR (not stored),
                                            [5] RETURN_OFF from release 1.3;
                                            other bits read 0
0x008    STATUS        RO      --           [0] sweep in progress, [15:8] slots in use
0x00C    SCRATCH       RW      0x00000000   32 bits for the control software's own use,
                                            such as a test of the port
0x100    CYCLES        RO      0            Core cycles
0x104    MISSES        RO      0            Misses accepted on the port
0x108    MISS_TRACKED  RO      0            Misses dropped, region already tracked
0x10C    MISS_OFF      RO      0            Misses dropped, MISS_EN 0
0x110    REQUESTS      RO      0            Line request handshakes
0x114    LINES         RO      0            Fills accepted with an outstanding tag
0x118    FILLS_DROP    RO      0            Fills dropped, tag not outstanding
0x11C    RECORDS       RO      0            Records written into the region buffers
0x120    REC_CAP       RO      0            Records dropped by the region cap
0x124    REC_RANGE     RO      0            Records dropped, target[47:42] out of range
0x128    REC_OFF       RO      0            Records discarded by INSTALL_EN or RETURN_OFF
0x12C    INSTALLS      RO      0            Writes into the tier, sweep excluded
0x130    INST_STALL    RO      0            Cycles in which the installer waited for a bank queue
0x134    LOOKUPS       RO      0            Lookups answered
0x138    HITS          RO      0            Lookups answered with a hit
0x13C    MULTI_HITS    RO      0            Lookups in which more than one way hit
=======  ============  ======  ===========  =================================================

The counters are 32 bits wide, wrap, count in the core domain while
``CTRL.COUNT_EN`` is 1 and are cleared by ``rst_n`` and by ``COUNT_CLR``. A
read of a counter returns its value at the ``ctl_clk`` edge that loads the
read data, so two reads of a counting counter with no clear between them
return values that do not decrease (modulo wrap), and each lies between the
counts at the address handshake and at the data handshake.

``CTRL`` is written in the control domain at the ``ctl_clk`` edge at which
the write commits, which is the edge at which ``axi_bvalid`` rises. The
core domain uses the new value from the core edge that coincides with that
edge at the latest, so always before the write response handshake.

A write of ``CTRL`` with ``axi_wstrb[0]`` set and bit 4 (``COUNT_CLR``) set
clears all sixteen counters at the core edge that coincides with the
``ctl_clk`` edge at which the write commits (the clearing edge). The other
bits of ``CTRL`` are written as by any other write. ``COUNT_CLR`` is not
stored and reads 0, and a write with bit 4 at 0 or with ``axi_wstrb[0]`` at
0 clears nothing. The cycle in which each counter counts its events, and
so which events a clear loses, is given in the interface definition,
section 7.4.

A counter read and a clear meet at fixed edges. The read data is loaded at
one ``ctl_clk`` edge and held until its data handshake, at that edge or
later. A read whose data is loaded at the clearing edge or earlier returns
the count from before the clear, even if its data handshake comes after the
clear, and one whose data is loaded at a later edge returns the count since
the clear. The outcome is therefore fixed by the loading edge, not by the
handshake. A master that has a counter read outstanding while a clearing
write commits can get either of these two values, and it gets the count
since the clear for every read whose address it sends after the write
response.

A core reset clears the counters itself. The control port loads its reset
values from the ``ctl_clk`` edge after the first one that samples the core
reset (interface definition, section 2.2), so a clearing write that has not
committed by then is cancelled with the rest of the control state. After ``rst_n`` is sampled high at edge *b*, the first write can be
presented in the ``ctl_clk`` period that ends at edge *b*\ +3, and if both
channels are taken at edge *b*\ +5 it commits and clears at edge *b*\ +7.
A control reset alone neither clears nor stops the counters. Let the port
sample ``axi_aresetn`` low at ``ctl_clk`` edge *A* and high at ``ctl_clk``
edge *B*, with edges numbered in ``clk`` edges as everywhere in this
document, so that ``ctl_clk`` edges are two apart. The control reset acts
from edge *A*\ +2. A clearing write that commits at edge *A* or earlier has
cleared the counters, even if its response is then lost, and one that would
commit at edge *A*\ +2 or later is discarded and clears nothing. After
release, a write presented in the ``ctl_clk`` period that ends at edge
*B*\ +2 is taken at edge *B*\ +4 at the earliest and commits and clears at
edge *B*\ +6.

6 Memories
==========

The block holds twenty macros of two kinds, listed in the following table.

=========================  =====================  =====  ============  ============================
Use                        Macro                  Count  Size (um)     Ports
=========================  =====================  =====  ============  ============================
Tier, bank *b* way *w*     ``fakeram_256x64``     16     16.72 x 42.0  one read/write, ``clk``
Region buffers 0 to 3      ``fakeregfile_64x64``  4      8.36 x 28.0   one read, one write, ``clk``
=========================  =====================  =====  ============  ============================

Each macro sits behind its wrapper (``rpf_sram_sp_256x64``,
``rpf_sram_tp_64x64``). The project's simulation models write the new word
in place (the kit's ``fakeram`` model ORs it into the old one), read on the
rising clock edge into an output register, and keep the output when the
macro is not read. A region-buffer read and write of one row in the same
cycle returns the old word.

7 Derived sizes
===============

7.1 Lookup latency
------------------

A lookup crosses five register edges between the port and its answer. The
following table counts them for a lookup sampled at edge *n*.

=====  ===========  ==================================================================
Stage  Edge         Register
=====  ===========  ==================================================================
R0     *n*          port register of ``lkp_valid`` and ``lkp_pc``
R1     *n*\ +1      address and enable capture inside the four way macros of the bank
R2     *n*\ +2      read word and tag compare result, one per way, in the bank's channel
R3     *n*\ +3      way and bank select merged with the pending-install match
R4     *n*\ +4      output register, driving the ports in cycle *n*\ +5
=====  ===========  ==================================================================

The PC is at the port in cycle *n* and the hit is at the port in cycle
*n*\ +5, which is the five-cycle limit from PC at the port to hit at the
port. R0 and R4 are port registers, which every input and output must have,
and R1 is the macro's own capture of its address. The two remaining edges
separate the 20-bit tag compare, which stays in the bank's channel beside
its four macros, from the select over all sixteen macros and the pending
match, which reach across the whole tier. Removing either edge would put
the compare or the select into the cycle of the macro read.

The pending set of section 4.7 follows from the same count. A write issued
to the bank in cycle *n* or earlier is captured by the macro before its
read at edge *n*\ +1, and no write is issued to the bank in cycle *n*\ +1,
which the lookup holds. Writes issued in cycles *n*\ +2 and *n*\ +3 reach
the macro after the read and no later than the edge of the R3 register, so
they are matched as they leave the queue. Every later write comes from an entry that the
queue snapshot of cycle *n*\ +1 already holds, or from a record that
entered the queue after R1, which the visibility rule does not require.

7.2 Visibility budget
---------------------

Let edge *c* accept the last line of a region on the fill bus. The budget
is worked back from the lookup side. A lookup sampled at edge *c*\ +12 has
its R1 in the cycle that ends at edge *c*\ +13, so by section 4.7 it returns
every record that entered its bank queue at edge *c*\ +12 or earlier.

The installer reads a record from the ring no earlier than the edge after
the one that wrote it, because a region-buffer read of a row in the cycle
of its write returns the old word. The read word is out of the macro in the
following cycle, where the installer completes it with its region and
appends it to its bank queue. A record written into the ring at edge *e*
is therefore in its bank queue at edge *e*\ +2, and this is the installer's
budget. The last record of the line must then be in the ring by edge
*c*\ +10.

The line enters the record queue behind at most 16 records and brings at
most 16 of its own. The compactor moves four records a cycle, so the 32
records take eight write edges. Written at edges *c*\ +3 to *c*\ +10, they
require the line to be in the record queue at edge *c*\ +2, which leaves
the predecoder the two cycles after acceptance for the slot decode, the
target add, the tag check and the region cap. The following table gives
the complete chain.

===============  ===========================================================
Edge             Event
===============  ===========================================================
*c*              last line accepted into the fill register
*c*\ +2          line's kept records in the record queue, at most 16 ahead
*c*\ +3 to +10   four records written into the ring at each edge
*c*\ +11         last record read from the ring
*c*\ +12         last record in its bank queue, lookup sampled at the port
*c*\ +13         end of that lookup's R1, the record is in the queue snapshot
===============  ===========================================================

The installer's budget assumes that it reads each record at the edge after
its write, which needs empty region buffers. The installer stops reading
the ring while a bank queue lacks room (section 4.6). A stopped installer
leaves records in the region buffers, and these drain only while fewer
than four records a cycle arrive, because the compactor writes four a cycle
and the installer reads four. No record is lost, but every new record
waits behind them, so the budget holds again only once the region buffers
are empty (section 4.8). A line of 16 records enters the record queue only
when the queue has room for all of it, so the rule that it waits behind at
most 16 records also limits the record queue to 32 records. Its depth
therefore lies between 16 and 32.

7.3 Outline
-----------

The outline is fixed by the starting utilization of 52% and a
width-to-height ratio of 1.6. The macro area is counted from the kit's
abstracts in the following table.

=====================  =====  ============  ==========
Macro                  Count  Size (um)     Area (um2)
=====================  =====  ============  ==========
``fakeram_256x64``     16     16.72 x 42.0  11,235.84
``fakeregfile_64x64``  4      8.36 x 28.0   936.32
Total                  20                   12,172.16
=====================  =====  ============  ==========

The core area is (synthesized cell area + 12,172 um2) / 0.52. At the
estimated 7,000 um2 of cells for about 50,000 cells, that is 36,870 um2,
and a ratio of 1.6 gives a width of sqrt(1.6 x 36,870) = 242.9 um and a
height of 151.8 um, about 243 x 152 um.

The tier fits that outline as four bank slices side by side. A slice is two
macros with their pin edges facing a 16 um channel, 2 x 16.72 + 16 =
49.44 um wide, and two rows of macros, 84.0 um high. Four slices take
197.8 x 84 um, which leaves a west strip of 45 um and 68 um of height for
the north band and the south band with its 28 um region buffers. The
channel was widened to 18 um in the floorplan (section 9.1), for a west
strip of 37 um.

At RTL freeze the synthesized design has 39,236 cells of 6,359 um2, so the
core needs (6,359 + 12,172) / 0.52 = 35,637 um2. With the die 2.16 um
larger than the core on every side and 1.6 times as wide as it is high,
the core is 240.192 x 148.50 um (35,669 um2, on the site and row grid) and
the die 244.512 x 152.82 um (37,367 um2).

7.4 Port budgets
----------------

The external delays count from the mean clock arrival at the block's
registers, so the time left inside the block is the period less the
external delay and the setup uncertainty of 35 ps. It is the same for an
input (pin to port register, setup included) and for an output (port
register clock to pin). The following table gives it for each interface.

========================================  =========  ========  ======
Interface                                 Period     External  Inside
========================================  =========  ========  ======
Fetch lookup (``lkp_*``)                  1,111 ps   390 ps    686 ps
BTB miss (``miss_*``)                     1,111 ps   440 ps    636 ps
L2 request and fill (``l2_*``)            1,111 ps   555 ps    521 ps
Core reset, ``ctl_phase``, scan in func   1,111 ps   555 ps    521 ps
AXI4-Lite (``axi_*``, on ``ctl_clk``)     2,222 ps   1,000 ps  1,187 ps
Every port in shift                       10,000 ps  4,000 ps  5,965 ps
========================================  =========  ========  ======

The tightest figure, 521 ps for the L2 ports, has to hold a flop's clock to
output at SS (about 70 to 115 ps into 1 to 6 fF for an RVT flop in the
kit's Liberty), the output buffer into the 5 fF port load, and the wire to
the pin. Port registers are therefore placed beside their pins. The AXI
ports are timed against the mean arrival of ``ctl_clk`` at the control
flops, not of ``clk``.

The minimum external delay of every port is 0 ps, so an input may change at
the mean clock arrival. Each port register must then hold for the 8 ps hold
uncertainty plus its own lateness against the mean, which is why port
registers stay at the mean arrival.

7.5 Clock insertion and hold
----------------------------

The insertion delay is held to 350 ps at the core flops and the macro clock
pins and to 420 ps at the control flops, with at most 80 ps of skew within
each domain. The control flops sit behind the divider's clock gate, whose
clock to output at SS is about 40 to 65 ps into 6 to 12 fF (ICGx2, RVT, in
the kit's Liberty). The 70 ps between the two caps pays for the gate, so
that the control subtree can be buffered like the core's.

Every macro input needs 50 ps of hold (the macros' Liberty, every corner),
and sign-off adds the 8 ps hold uncertainty, so the data must arrive 58 ps
after the macro's clock. At FF the shortest launch is a flop's clock to
output into a short wire, about 40 ps (RVT flop, 1 to 3 fF), so with
the macro clocked at the mean the shortest paths miss hold by about 18 ps.
The macro clock pins are therefore placed about 30 ps early, inside the
80 ps skew band. That turns the 18 ps shortfall into about 12 ps of margin
and costs 30 ps of setup on the paths into the macros (the R1 address and
the install writes), while the read paths out of them, which carry the tag
compare, gain the same 30 ps.

The following table compares the hold buffering that the macro inputs need
with the macro clock 30 ps early and 30 ps late. A hold buffer (HB1xp67)
is 0.058 um2 and delays about 14 ps at FF.

==================================  ========  =========
Macro inputs                        Early     Late
==================================  ========  =========
16 x 74 (``fakeram_256x64``)        1,184     1,184
4 x 78 (``fakeregfile_64x64``)      312       312
Shortfall on the shortest path      none      48 ps
Buffers an input                    0 to 1    4
Buffer area                         87 um2    349 um2
Share of 7,000 um2 of cells         1.2%      5.0%
==================================  ========  =========

The write masks of the region buffers are tied high and need no buffer. The
limit is 10% of standard-cell area, 700 um2 at the estimate. With the
early macro clock the macro inputs use at most an eighth of it, and the
rest is left for the port inputs, the paths between the two clock domains
(the control flops are clocked up to 70 ps after the core flops) and the
scan shift paths.

7.6 IR drop
-----------

The static drop is limited to 2% per rail, 12.6 mV at 0.63 V on VDD and on
VSS. The macros are taken at 4 mW for each ``fakeram_256x64`` and 2 mW for
each ``fakeregfile_64x64``, 16 x 4 + 4 x 2 = 72 mW in all. The macros'
Liberty already charges 1.345 pJ for every rising and every falling edge
at a clock pin, 2.4 mW a pin at 900 MHz. The power added for a macro in the
analysis is therefore the stated figure less Liberty's own at the workload,
and never negative. The region buffers have two clock pins each, so their
Liberty power alone is above their stated 2 mW, and the macro total in the
analysis must come to at least 72 mW.

The macro power is not spread evenly. Over the core of 36,870 um2 the
72 mW come to 1.95 W/mm2, but the sixteen tier macros put 64 mW into the
tier's 197.8 x 84 um, which is 3.85 W/mm2 before the channel logic. The
tier spans about five by two bump sites, so the bumps over it carry its
current with little help from the rest of the core, and the grid is sized
for the tier's density.

Measurements made on this machine and recorded in the sign-off tool's notes
for ASAP7 give the drop of an ASAP7 grid up to M9 at 1.6 W/mm2 with each
rail's bumps 50 um apart. With one source point for each bump the drop read
2.7%. With the sources spread over the straps under a 16 um pad it read
1.3%. The drop grows with the power density and with the square of the
pitch, because each bump feeds an area of pitch squared through straps
whose length grows with the pitch. The following table scales both
figures to the tier.

====================================  =============  ==============
Case                                  Point sources  Pad-size sources
====================================  =============  ==============
Measured, 1.6 W/mm2, 50 um            2.7%           1.3%
Tier, 3.85 W/mm2, 50 um               6.5%           3.1%
Tier, 3.85 W/mm2, 40 um               4.2%           2.0%
Pitch for 2% at 3.85 W/mm2            27.7 um        40.0 um
====================================  =============  ==============

With pad-size sources the pitch for 2% is 50 x sqrt(2 / 3.13) = 40 um.
Sign-off therefore feeds the grid at bump sites the size of their landing
pads, on an array of at most 40 um pitch per rail. At 40 um each site over
the tier carries 3.85 W/mm2 x 1,600 um2 = 6.2 mW, about 10 mA. The channel
logic adds to the tier's density and 40 um leaves no margin for it, so
the M5 to M7 straps are denser over the bank slices than over the rest of
the core, and M8 and M9 are sized for the tier. The figures are scaled from
a grid of another design, and sign-off's ir check with the stated sources
decides.

7.7 Threshold voltage mix
-------------------------

At most 35% of the cells may be SLVT, and LVT is unrestricted. At SS an
SLVT inverter leaks 38.8 nW against 6.2 nW for LVT and 1.0 nW for RVT
(INVx1 in one input state, in the kit's Liberty), and is about 16% faster than the LVT one
over the usual range of loads. A mix of 35% SLVT and 65% LVT therefore
leaks 0.35 x 6.3 + 0.65 = 2.85 times as much as an all-LVT block, which
bounds the leakage that timing repair may spend.

The cap is a ceiling for repair, not a design point. The sign-off tool's
notes record another flat ASAP7 design of 20,000 cells or more that met
800 ps after the clock tree with 16% SLVT. At 1,111 ps this block is
expected to need SLVT only on its longest stages (the lookup's R2 and R3 and the
predecoder's target add), and the share is measured on the routed design
by the project's own script.

8 Units and internal interfaces
===============================

8.1 Units
---------

The top level ``menkib_rpf`` only connects the units. The core reset port
register (``core_reset``, active high) is its only logic. The following
table lists the modules.

==========================  ==================================================================
Module                      Content
==========================  ==================================================================
``rpf_region_tracker``      slots, miss port, request channel, outstanding bits, cap and
                            in-flight counts per slot
``rpf_predecoder``          fill port register, slot decoders, range drop and region cap
``rpf_compactor``           record queue, four-record compaction, region-buffer ring writes
``rpf_installer``           ring reads, bank install queues, tier writes, reset sweep,
                            pending-install match
``rpf_lookup``              lookup pipeline R0 to R4, the sixteen tier macros and their ports
``rpf_ctl_regs``            AXI4-Lite slave and ``CTRL`` on ``ctl_clk``
``rpf_event_counters``      sixteen 32-bit counters and their read multiplexer
``rpf_clock_divider``       divider register, ``ctl_phase`` and the ``ctl_clk`` gate
``rpf_clock_gate``          wrapper of the kit's ICG cell
``rpf_sram_sp_256x64``      wrapper of ``fakeram_256x64``
``rpf_sram_tp_64x64``       wrapper of ``fakeregfile_64x64``
==========================  ==================================================================

8.2 Signals between units
-------------------------

Every unit takes ``clk`` (``ctl_clk`` for ``rpf_ctl_regs``), ``core_reset``
and ``scan_en``. Events (``ev_*``) give the number of events in a cycle and
are counted at the edge that ends it. The following table gives the signals
that cross between units.

======================================  ============  ===================================================================
Signal                                  From, to      Meaning
======================================  ============  ===================================================================
``fill_check_valid``, ``_tag``          pred, track   One cycle for each accepted fill, with its tag
``fill_known``, ``fill_region``,        track, pred   Same cycle: the tag's outstanding bit, the slot's PC[47:8], and
``fill_missed_line``                                  whether the line is the slot's missed line. The bit clears at
                                                      the edge that ends the cycle
``cap_slot``, ``cap_left``              both          Records of non-missed lines still allowed for the slot (16 after
                                                      allocation), same cycle
``line_done_valid``, ``_slot``,         pred, track   One cycle for each predecoded known line: records kept in it and
``_missed``, ``_kept``                                whether it is the missed line. The tracker lowers ``cap_left``
                                                      (other lines only), adds the records to the slot's in-flight count
                                                      and counts the line
``rec_done_valid[3:0]``, ``_slot``      inst, track   Each lane: one record of the slot entered a bank queue, or was
                                                      discarded, in this cycle. The tracker lowers the in-flight count
``region_slot[3:0]``, ``region_base``   inst, track   Same cycle: PC[47:8] of each lane's slot
``ring_wr_ptr[8:0]``                    comp, inst    Records written into the ring, modulo 512, updated at the edge
                                                      that writes them
``ring_rd_ptr[8:0]``                    inst, comp    Records read from the ring and no longer needed, modulo 512.
                                                      The compactor keeps at most 256 records between the two
``rb_*``                                both, RB      Region-buffer ports, record *k* in buffer *k* mod 4
``sweep_busy``                          inst, all     Register, high in reset and until the sweep ends
``miss_en``, ``install_en``,            ctl, units    ``CTRL`` bits, registers on ``ctl_clk``
``lookup_en``, ``count_en``
``count_clear``                         ctl, count    A committing ``CTRL`` write with bit 4 set, high through the
                                                      ``ctl_clk`` period that ends at its commit edge
``ctl_phase``                           div, count    Divider register, high in the core cycle that ends at a
                                                      ``ctl_clk`` edge. The counters clear on both
``counter_index``, ``counter_value``    both          Combinational read of one counter
``slots_in_use``                        track, ctl    Register, one bit a slot
======================================  ============  ===================================================================

A slot is released at the edge after the cycle in which all four of its
lines are counted and its in-flight count is zero. The signals between the
predecoder and the compactor (``line_*``, ``queue_level``, ``ring_space``), and between the
installer and the lookup, are internal to those pairs of units.

8.3 Wrappers
------------

Every macro and clock gate is instantiated through a wrapper, as the
following table gives.

=============================================================================  =========================================
Wrapper ports                                                                  Cell
=============================================================================  =========================================
``rpf_clock_gate (clk, enable, test_enable, gated_clk)``                       ``ICGx2_ASAP7_75t_R`` (CLK, ENA, SE, GCLK)
``rpf_sram_sp_256x64 (clk, ce, we, addr[7:0], wdata, rdata)``                  ``fakeram_256x64``
``rpf_sram_tp_64x64 (clk, wen, waddr[5:0], wdata, ren, raddr[5:0], rdata)``    ``fakeregfile_64x64``, write mask all ones,
                                                                               ``wclk`` and ``rclk`` on ``clk``
=============================================================================  =========================================

9 Floorplan, clock tree and power grid
======================================

9.1 Floorplan
-------------

The outline of section 7.3 holds the units along the data flow from the
fill bus at the south edge to the lookup port at the north edge. The
placement of the units and pins is given in the following table.

================================  =========================================================
Region                            Content
================================  =========================================================
North band, 10.8 um               lookup and miss port registers, bank select, output stage
Tier, north-east                  four bank slices side by side, each two rows of two
                                  ``fakeram_256x64`` with their pin edges facing an 18 um
                                  channel (orientations N and MY), the rows 0.096 um apart
West strip                        region tracker, control registers and counters
Crossbar band, 14.04 um           installer between the tier and the region buffers
Region buffers                    four ``fakeregfile_64x64`` in two facing pairs, 18 um
                                  channels, under the crossbar band
South band                        fill register, predecoder and compactor
================================  =========================================================

The regions are not fenced. In the routed layout the installer's bank
queues spread from the crossbar band into the channels between the bank
slices and along the north band, beside the macro pins that they write,
and the lookup's bank selection lies in the same channels.

Every macro keeps a 2 um soft blockage along its pin edge, where the hold
buffers of its inputs are placed, and the next 4 um are filled to 40% at
most, so that the pin wires find M2 and M4 beside the macro instead of
running on M6 over its edge. The two rows of a bank slice are 0.096 um
(two M4 tracks) apart, because the lowest pin of a ``fakeram_256x64`` lies
0.048 um above its edge, short of the M4 spacing to the obstruction of the
macro below.

The pins are placed by interface, in bit order along each edge. The
following table gives the edges.

=====================  =======  ===========================================================
Ports                  Edge     Position
=====================  =======  ===========================================================
``miss_*``             north    over the west strip
``lkp_valid``,         north    over the bank slices, west of the centre
``lkp_pc``
``clk``, ``rst_n``     north    centre
``lkp_resp_valid``,    north    over the bank slices, east of the centre
``lkp_hit``,
``lkp_type``,
``lkp_target``
``l2_fill_*``          south    fill data in slot order under the slot decoders
``l2_req_*``           south    south end of the west strip
``axi_*``,             west     west strip
``ctl_phase``,
``scan_*``
=====================  =======  ===========================================================

9.2 Clock tree
--------------

The tree is built from the ``clk`` pin at the centre of the north edge with
LVT buffers and its wires on M5 to M7. The nets between tree buffers on M7
are routed at double spacing, and the nets to the registers at the default
rule, because the double-spacing rule on every clock net made the leaf
routes long enough to break the 60 ps clock-slew limit. The macro clock pins
are built 25 ps early at the slow corner (section 7.5 planned about 30),
which cuts the hold buffering at
their inputs and keeps the clk domain inside its 80 ps skew band. The
constraints are read again after the tree, so that the port budgets count
from the mean arrival at the registers.

9.3 Power grid
--------------

The grid runs from the M1 and M2 rails to the block's supply pins on M9.
The straps are given in the following table, for each of VDD and VSS.

=======  =============  ===========  ============  ===========================
Layer    Direction      Width (um)   Pitch (um)    Where
=======  =============  ===========  ============  ===========================
M1, M2   horizontal     0.018        row           rails
M5       vertical       0.12         5.4 (2.7)     core (over macros)
M6       horizontal     0.288        5.4 (2.7)     core (over region buffers)
M7       vertical       0.544        10.8 (5.4)    core (over macros)
M8       horizontal     2.0          10.8          core
M9       vertical       2.0          10.8          core, supply pins
=======  =============  ===========  ============  ===========================

The pitches in parentheses hold over the tier macros and the region
buffers, whose own grids double the M5 straps and add M7 every 5.4 um.
The region buffers' grid doubles M6 as well. Over the tier M6 keeps the
core's pitch, because it is the only horizontal signal layer over a
macro. M5 over the macros meets their M4 supply pins. The vias between M6 and M7
and between M8 and M9 use a wider cut pitch than the stock arrays, which
break the cut-spacing rules. The drop analysis feeds each rail at bump
sites on its own M9 straps, in columns at least 20 um apart and rows 40 um
apart (section 7.6), each site a 16 um pad.

9.4 Spare cells
---------------

From release 1.2 the layout carries spare cells, so that a later change of
function can be made in the metal layers alone. A spare is placed for the
logic where a change is most likely, found by the names of its registers
as given in the following table.

==============  ===============================================  ===================================================
Group           Registers                                        Changes expected
==============  ===============================================  ===================================================
control         ``u_ctl_regs.*``, ``u_counters.*``               new CTRL bits and their read-back, a one-bit event
                                                                 added to an existing counter
tracker         ``u_tracker.in_use``, ``miss_*``, ``order_*``,   slot allocation, miss drop and request order
                ``done_*``
lookup          ``u_lookup.r2_*``, ``r3_*``, ``g_compare*``,     pending-install match, hit merge and way compare
                ``u_installer.match_*``, ``pending_*``
installer       ``u_installer.candidate_*``, ``queue_*``,        bank write arbitration and queue limits
                ``group_*``
==============  ===============================================  ===================================================

Spares serve changes of a few gates on existing paths, a new state bit (a
flip-flop with an enable and a reset), and the merging of two one-bit
events that never coincide. A new counter, a multi-bit event into an
adder, or a new priority chain needs tens of gates and flip-flops in one
place and is a change of the base layers.

Spares come in clusters of 26 cells, whose content is given in the
following table. The cells are LVT, except the flip-flops, which are RVT
like the design's registers. Every kind that a new state bit takes comes
twice or more, so one cluster holds a whole new bit.

=========  ==========  =====  ======  =============================================
Kind       Cell        Count  Inputs  Use
=========  ==========  =====  ======  =============================================
inv        INVx2       4      1       inversion, the enable's complement
buf        BUFx4f      1      1       driving a new net of over 40 um
buf2       BUFx2       2      1       hold delay on a new short path
nand2      NAND2x1     2      2       two-term enable, decode or read-back
nor2       NOR2x1      2      2       two-term enable or decode
nand3      NAND3x1     1      3       three-term decode (an address and a strobe)
nor3       NOR3x1      1      3       three-term decode
aoi21      AOI21x1     1      3       set or clear term on a next-state
oai21      OAI21x1     1      3       set or clear term on a next-state
aoi22      AOI22x1     2      4       hold mux of a new state bit, two-way select
oai22      OAI22x1     1      4       two-way select
xor2       XOR2x1      1      2       polarity, compare bit, parity
xnor2      XNOR2x1     1      2       compare bit
and2       AND2x2      2      2       gating a term
or2        OR2x2       2      2       the reset of a new bit, merging an event
flop       SDFHx1      2      3       a new state bit
=========  ==========  =====  ======  =============================================

A new state bit is made from a spare flip-flop, whose only output is QN, as
D = OR2(reset, AOI22(enable, data, INV(enable), QN)). QN then carries the
bit, the bit resets to 0 synchronously with its domain's own reset (section
3.2), and the bit takes four cells of one cluster. No clock gate is spared,
because a new gated branch would need a place in the balanced clock tree,
which the metal layers alone cannot give it.

The clusters lie on a grid whose pitch follows from the wire that an ECO
adds. A spare at a Manhattan distance *d* from the logic that it joins adds
about 2 *d* of wire, out to the spare and back. On the signal layers the
platform's wire values are 32 ohm/um and 0.173 fF/um. A x1 spare drives
about 5.1 kOhm at SS (NAND2x1, 58.5 ps more into 11.5 fF more in the kit's
Liberty), so its wire costs 0.88 ps/um, and the wire's own resistance adds
0.0028 ps/um2 times its length squared. The gate that feeds the spare sees
the same. A spare therefore costs about 1.8 *d* + 0.0056 *d*\ :sup:`2` ps
of wire plus its own delay at SS, 20 to 30 ps for the inverting gates and
34 to 38 ps for XOR2 and XNOR2.

On a square grid of pitch *p* no point lies further than *p* from the
nearest cluster. The grid has a pitch of 20 um over the groups above, 10 um
over the installer's arbitration, whose paths have the least slack, and
40 um elsewhere, which gives the costs of one inverting gate in the
following table.

=========  ========  ============  ==========  =========  =============
Grid       Pitch     Worst *d*     Wire        Gate       Spare at SS
=========  ========  ============  ==========  =========  =============
installer  10 um     10 um         19 ps       25 ps      44 ps
focus      20 um     20 um         38 ps       25 ps      63 ps
base       40 um     40 um         81 ps       25 ps      106 ps
=========  ========  ============  ==========  =========  =============

A change closes at 900 MHz at SS where the slack of its path exceeds that
cost at the distance to the cluster that holds its cells. The spare map
below gives the worst register slack around each cluster, which bounds the
slack of the paths that end there. A second cell of one kind, where the
cluster has only one, comes from the next cluster, at its distance. A path
between ``clk`` and ``ctl_clk`` has one core period, 1,111 ps, with the
control flops clocked up to 70 ps after the core flops (section 7.5).

Hold at FF gains from a gate inserted into an existing path. A new
connection is a new hold check, which the sign-off times with the rest,
and takes the cluster's two BUFx2 (about 15 ps each at FF) where it is
short. The clock report views give both domains' insertion delay at FF,
which a new crossing between them must be checked against.

A focus cluster is placed at the centroid of the group's registers in every
tile of the group's pitch that holds enough of them (eight in a 20 um tile,
four in a 10 um tile). A base cluster is placed at each point of the 40 um
grid that has a register within 20 um and no cluster within 20 um. A point
on a macro, or within 3 um of one, moves to the nearest free edge, and it
is left out where that edge is more than 20 um away or lies on another
macro. No cluster lies over the north-east corner of the tier, where no
register lies within 20 um of a grid point. The script
(``flow/spare_cells.tcl``) runs after global placement, after the scan
chains are stitched, and the detailed placer legalizes the clusters with
the rest.

The spare map of the release 1.2 layout (runs s14 and s18, equal row for
row) is given in the following table, with the worst slack of the
registers that lie within 20 um of each cluster, at SS for setup and at
FF for hold, on the extracted parasitics of the views. The spare list view holds every spare.

=======  =========  ======  ======  =========  ==========  =========
Cluster  Group      x (um)  y (um)  Registers  Setup (ps)  Hold (ps)
=======  =========  ======  ======  =========  ==========  =========
c00      control      13.6    73.0        358        70.5       16.4
c01      control      11.2    89.4        312        70.5       30.8
c02      control       5.7   122.4         11       834.3       30.8
c03      control      33.6    55.0        319        82.4       14.6
c04      control      27.8    71.1        366        68.1       14.6
c05      control      26.9    85.1        343        68.1       20.4
c06      tracker      26.7    32.1        284        77.1       25.4
c07      tracker      31.6   127.2         33       410.5       21.2
c08      lookup      205.3    52.8        130       230.6       71.4
c09      lookup      210.6    62.5         64       312.8      159.7
c10      lookup      211.2    98.0         85       285.1       59.4
c11      lookup      211.6   104.0         85       285.1       59.4
c12      lookup       52.4    52.8        382        50.3       32.3
c13      lookup       56.3    97.3        323       125.2       60.3
c14      lookup       56.3   103.7        333       125.2       60.3
c15      lookup       71.2    52.8        292        46.4       28.1
c16      lookup       67.1    98.3        297       125.2       60.3
c17      lookup       67.4   104.6        293       124.7       60.3
c18      lookup       87.3    52.8        238        46.4       34.2
c19      lookup      110.0    57.7        147        53.6       35.0
c20      lookup      114.0    67.0        133       126.5       33.2
c21      lookup      114.1    91.5        253       125.7       33.2
c22      lookup      111.5   104.0        333       122.3       65.5
c23      lookup      129.1    52.2        307        86.5       25.8
c24      lookup      149.8    52.8        390       103.4       29.6
c25      lookup      150.8   144.9        306        81.0       24.3
c26      lookup      169.8   103.7        357        92.2       47.1
c27      lookup      191.1    52.1        279       100.5       42.4
c28      lookup      182.7   145.0        237       105.3       32.4
c29      installer   108.4    36.0        278        76.9       47.7
c30      installer   103.3    52.7        168        53.6       35.0
c31      installer   111.6    36.4        299        76.9       47.7
c32      installer    61.9    37.5        368        50.3       39.3
c33      installer    62.1    45.6        417        50.3       39.7
c34      installer    64.2    51.2        388        50.3       28.1
c35      installer    64.6    65.6        284        50.3       26.0
c36      installer    83.3    39.8        273        46.4       34.2
c37      installer    82.1    43.5        262        46.4       34.2
c38      installer    83.3    52.2        240        46.4       34.2
c39      installer    91.8    49.5        234        46.4       34.2
c40      installer    94.0    52.6        194        46.4       34.2
c41      base        102.2    16.1        589        72.5       20.0
c42      base        142.2    22.2        664        70.8       26.8
c43      base        184.9    22.2        360       100.5       21.3
c44      base        222.2    22.2          9       283.7       25.2
c45      base         22.2   102.2         98        67.4       20.4
c46      base         22.2   142.2          5       413.7       30.2
c47      base         62.2   142.2        413       109.5       27.2
c48      base        102.2   142.9        322       116.3      110.1
=======  =========  ======  ======  =========  ==========  =========

The layout holds 49 clusters (6 control, 2 tracker, 21 lookup, 12
installer and 8 base), so 1,274 spares (1,176 combinational and
98 flip-flops, six of them on ``ctl_clk``) and 1,274 tie cells. A cluster
takes 4.40 um2, of which the tie cells are 1.14 um2, and the whole 215.8
um2, 2.5% of the standard-cell area. The routed utilization of the core is
given in the following table (run s14).

==========================================  ===========  ===========
Cells counted                               Area (um2)   Utilization
==========================================  ===========  ===========
Cells, taps and macros                           20,915        58.6%
With the spare and tie cells                     21,131        59.2%
With the decap                                   24,974        70.0%
==========================================  ===========  ===========

The starting utilization stays as defined at RTL freeze, on the
synthesized cells and the macros (52.0% with the release 1.1 RTL, 6,371
um2 of cells). Global routing ends with 1,163 gcell edges over their
capacity (1,067 in release 1.0), and 0.6% of the die above what detailed
routing can fill, the tightest area at the installer's crossbar at 112%.
Detailed routing then finishes without a violation. The decap adds no
routing demand, since it has no signal pin. Clusters in the crossbar band
(the installer's and some of the lookup's) may need a detour there, which
an ECO takes into its wire estimate.

Every spare input is tied low by a ``TIELOx1`` of its own, so that a tie
net holds one to four pins (four on AOI22 and OAI22, three on a
flip-flop) and stays within the cell's neighbourhood. An ECO that takes a
spare then cuts only that spare's tie net, and no other spare changes. The
outputs are left open. The combinational spares, the tie cells and the tie
nets are marked dont_touch, so that repair neither sizes nor buffers them.

The spare flip-flops are left free, because the clock tree builder stops on
a dont_touch sink. Their clock pin joins ``clk`` before the tree is built,
so that the tree takes them as sinks and balances them with the core flops.
In a control cluster the second flip-flop hangs on ``ctl_clk`` for the
control registers, and the first serves the counters on ``clk``. D, SE and
SI are tied low, and the spare flip-flops stay out of the scan chains,
because a constant flip-flop adds nothing to the test until it is used. A
metal-only ECO that uses one must connect D, join SE to the nearest
``scan_en`` net, and cut a link of a chain between two flip-flops of the
flip-flop's own domain, so that the link runs through its SI and QN. No
latch is spared, so a ``ctl_clk`` flip-flop goes only between two control
flip-flops, behind the lockup latch that the chain already has. The chain
file is then written anew, with one more inversion on that chain
(``SDFHx1`` has QN only). An ECO that leaves the flip-flop off the chains
leaves an unscanned register, whose lost coverage it must list. The clock
needs no change, since the flip-flop already sits on a leaf of the tree,
and its arrival is checked by the sign-off's timing as for every register.

A metal-only ECO finds its spares by name. Each spare is
``spare_c``\ *NN*\ ``_``\ *kind*\ ``_``\ *index*, its tie cell has the
suffix ``_tie`` and its tie net ``_tie_lo``, and the spare list view
(integration notes, section 8) gives each spare's cell, cluster, group,
place and tie net. The ECO script takes the nearest spare of each kind
that it needs, clears the dont_touch of the spare and of its tie net,
moves the spare's inputs from the tie net to the new nets and
its output to the new loads, and leaves the tie cell in place without a
load, with its dont_touch, where a later ECO can take it as a logic 0. The tie net is routed
again as a changed net, which removes its stubs on the spare's pins. The
ECO stages of the flow (``flow/eco``, ``make eco ECO_EDIT=script
ECO_CELLS=patterns``) route the changed nets incrementally and, with
``ECO_METAL_ONLY = 1``, resize, buffer or clone nothing and lay no filler,
because each of those changes a base layer. A spare that misses a limit
stops the stage, and the script must take a stronger spare (the BUFx4f
for a net of over 40 um). An antenna fault must be mended by a change of
layer, not by a diode. The sign-off judges the result with a
``[frozen]`` table whose start is the release 1.2 layout and whose
``keep`` holds ``base_layers``, ``pins``, ``pin_order`` and ``outline``.

9.5 Decap
---------

Decap is placed in free sites where the supply current changes fastest:
within 4 um of the clock buffers of eight times drive and up, over the
predecoder and the lookup (every 10 um tile with at least 40 of their
cells) and within 2 um of the macro edges. The pin edges of the macros
keep their 2 um soft blockages free for hold buffers, and the other tier
macro edges abut a neighbouring macro, the 0.096 um gap between the rows
or the core's edge, so the decap at the macros lies along the north band,
the crossbar band and the west strip. Free sites elsewhere get filler.

The script (``flow/decap.tcl``) runs after the clock tree and the repair at
global routing and before detailed routing, because decap placed after the
router has drawn the wires over the rows can break the spacing rules. It
fills each free gap from its left end with the largest ``DECAPx*`` that
fits, in the threshold flavour of the cell to its left so that no new
implant edge appears, and leaves four sites at the end of every gap for the
buffers of the repair on the routed layout. The decap is placed fixed. The
repair on the routed layout could not legalize its buffers with the decap
in place, so the decap is lifted for that repair and every cell is put
back on its site unless a new cell took it.

The kit's LEF gives the decap cells the class of filler (``CORE SPACER``),
so any step that removes filler removes them too. The flow removes none
after they are placed, and a metal-only ECO must not either.

The layout of release 1.2 holds 19,486 decap cells of 3,843 um2 (run s14),
which is 20,571 placed less 1,085 cells that the routed repair displaced.
The kit's Liberty and LEF give no capacitance for the decap cells, and
their cell netlists give a ``DECAPx``\ *N* as 2 *N* transistors of three
fins each, 673,836 fins in all. At the gate capacitance of an inverter's
input, 0.62 fF for six fins (INVx1, RVT, TT, in the kit's Liberty), that
is an estimate of about 70 pF. The decap has no target, no check of its
effect and no Liberty model, so its leakage is left out of the power
figures and the sign-off's drop analysis, which is static, does not see
it.

10 RTL freeze
=============

The RTL was frozen at commit ``76917ce`` (the control port's SCRATCH
register and aligned-word rule), after the full sign-off runs of the first
routed layouts had called for the last changes: the reset gating of the
ready and valid outputs, the core reset taken into the control domain, the
16-record bank install queues and the reading of every control-port input.
The outline of section 7.3 was fixed from the synthesis with the 16-record
queues (39,236 cells), which the SCRATCH register grew by about 100 cells
(39,345). Later RTL
changes need a reason from a report, a review or a failing test.

The one change since, for release 1.1, is the counter clear ``CTRL[4]``
(section 5), asked for by the control software. It adds no register, and
its layout is an ECO on the routed release 1.0 layout, not a new
implementation. Its synthesis (39,583 cells) serves only as the reference
of the equivalence check.

Release 1.2 keeps the release 1.1 RTL unchanged and lays it out anew, with
the spare cells and decap of sections 9.4 and 9.5, inside the outline and
under the pins of release 1.0.
