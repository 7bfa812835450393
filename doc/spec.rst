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

=========  ========  ===============================================================
Clock      Period    Source
=========  ========  ===============================================================
clk        1,111 ps  Port ``clk``
ctl_clk    2,222 ps  Clock gate on ``clk``, enabled every second cycle by a register
clk        10,000 ps Scan shift, port ``clk``, every clock gate held open by ``scan_en``
=========  ========  ===============================================================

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
it high.

=============  ====================================  ===================================================  =======================================================
Reset          Resets                                While asserted                                       After release
=============  ====================================  ===================================================  =======================================================
``rst_n``      the whole block, the control domain   ``miss_ready``, ``l2_req_valid``, ``l2_fill_ready``,  The sweep writes every row of every tier macro invalid,
               included                              ``lkp_resp_valid``, ``lkp_hit`` and every AXI ready   one row a cycle for 256 cycles. Lookups are answered
                                                     and valid output are low. ``ctl_phase`` is high       with no hit and ``miss_ready`` is low until the sweep
                                                     every cycle. Lookups get no response. Outstanding    ends. Fills are taken and dropped, because no request
                                                     AXI transactions are cancelled.                      is outstanding. ``miss_ready`` is high no later than
                                                                                                          260 cycles after ``rst_n`` is sampled high, and a
                                                                                                          miss in that first cycle is accepted.
``axi_aresetn`` the control domain alone              Control register ``CTRL`` returns to its reset      An AXI request presented in the first ``ctl_clk`` cycle
                                                     value (all enabled). Every AXI ready and valid       after release is accepted.
                                                     output is low. The engine and its counters keep
                                                     running.
=============  ====================================  ===================================================  =======================================================

A core reset cancels every outstanding AXI transaction. The master of the
control port is in the core's reset domain and must discard its outstanding
transactions on ``rst_n`` and issue them again after release. The L2 must
return or drop every line requested before a core reset within the 256-cycle
sweep, or be reset with the engine.

3.3 Modes
---------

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
accepted miss is dropped when ``CTRL.MISS_EN`` is 0, or when its region equals
the region of a slot in use or of an earlier accepted miss that is still
being allocated. Otherwise it takes the lowest free slot, and the slot's
missed line is PC[7:6].

``miss_ready`` is a register output. It is high only outside reset and the
sweep, and only when a slot is certain to be free for any miss that it
accepts.

A slot stays in use until all four of its lines have been accepted and
predecoded and every kept record of the region has entered a bank install
queue, or has been discarded because ``CTRL.INSTALL_EN`` is 0. The region
is then no longer tracked, and a later miss to it is accepted as new.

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
counted in ``FILLS_DROPPED``. ``l2_fill_ready`` is a register output and is
low in reset and while the record queue has no room for another line.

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
counted in ``RECORDS_DROPPED_RANGE``, when target[47:42] differs from
PC[47:42]. An indirect branch (types 4 to 6) has the target 0 in its record.

The records that remain are kept in slot order, up to a cap of 32 a region.
Every record of the missed line is kept. Records of the other three lines are
kept, in the order in which the lines are accepted and in slot order within a
line, until sixteen of them have been kept in the region. Later ones are
dropped and counted in ``RECORDS_DROPPED_CAP``.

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
and takes at most two writes a cycle, into different ways; at most four
writes are made in all in one cycle. The installer stops reading the ring
while a bank queue lacks room.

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

A way hits when its entry is valid and its tag equals PC[31:12]. When more
than one way hits, the lowest way wins whole and ``MULTI_HITS`` counts one.
The pending set of a lookup is every entry of its bank's install queue in
the cycle of its R1, plus every write issued to its bank in the two cycles
after R1. A pending record with the lookup's set and tag wins over a macro
hit, and of several the newest wins. A record is therefore returned by
every lookup whose R1 comes after the cycle in which the record enters its
bank queue, until a later write into its bank, set and way replaces it.

On a hit, ``lkp_type`` is the entry's type and ``lkp_target`` is
{lookup PC[47:42], target[41:2], 2'b00}. Without a hit, during the sweep, or
when ``CTRL.LOOKUP_EN`` is 0, ``lkp_hit``, ``lkp_type`` and ``lkp_target``
are 0. When ``lkp_resp_valid`` is low all three are 0.

4.8 Visibility
--------------

The records of a region are returned by every lookup sampled at edge
*c*\ +12 or later, where edge *c* accepts the region's last line, provided
that no bank queue is full in that time. The budget follows from the record
queue: the line enters it behind at most 16 records, and the compactor moves
four records a cycle (see 7.2).

4.9 Reset sweep
---------------

After a core reset the installer writes every row of all sixteen macros with
zeros, one row a cycle, rows 0 to 255. The sweep owns every bank until it
ends: lookups in that time do not address the macros and are answered on
schedule with no hit, and ``miss_ready`` is low.

5 Control port
==============

The control port is an AXI4-Lite slave with 32-bit data and 12-bit
addresses on ``ctl_clk``. Address bits [1:0] are ignored. It takes one write
and one read at a time. The write address and data channels are accepted
independently, and the response follows once both are taken. The read data
follows the read address at the next ``ctl_clk`` edge at the earliest.

Unmapped addresses read as 0 with SLVERR (2'b10), and writes to them are
ignored with SLVERR. Writes to read-only registers are ignored with OKAY.
``axi_wstrb`` selects the bytes written.

The register map is given in the following table.

=======  ===========  ======  ===========  =================================================
Offset   Name         Access  Reset        Content
=======  ===========  ======  ===========  =================================================
0x000    IDENT        RO      0x52504601   Block identifier
0x004    CTRL         RW      0x0000000F   [0] MISS_EN, [1] INSTALL_EN, [2] LOOKUP_EN,
                                           [3] COUNT_EN; other bits read 0
0x008    STATUS       RO      --           [0] sweep in progress, [15:8] slots in use
0x100    CYCLES       RO      0            Core cycles
0x104    MISSES       RO      0            Misses accepted on the port
0x108    MISS_TRACKED RO      0            Misses dropped, region already tracked
0x10C    MISS_OFF     RO      0            Misses dropped, MISS_EN 0
0x110    REQUESTS     RO      0            Line request handshakes
0x114    LINES        RO      0            Fills accepted with an outstanding tag
0x118    FILLS_DROP   RO      0            Fills dropped, tag not outstanding
0x11C    RECORDS      RO      0            Records written into the region buffers
0x120    REC_CAP      RO      0            Records dropped by the region cap
0x124    REC_RANGE    RO      0            Records dropped, target[47:42] out of range
0x128    REC_OFF      RO      0            Records discarded, INSTALL_EN 0
0x12C    INSTALLS     RO      0            Writes into the tier, sweep excluded
0x130    INST_STALL   RO      0            Cycles in which the installer waited for a bank queue
0x134    LOOKUPS      RO      0            Lookups answered
0x138    HITS         RO      0            Lookups answered with a hit
0x13C    MULTI_HITS   RO      0            Lookups in which more than one way hit
=======  ===========  ======  ===========  =================================================

The counters are 32 bits wide, wrap, count in the core domain while
``CTRL.COUNT_EN`` is 1 and are cleared only by ``rst_n``. A read of a counter
returns its value at the ``ctl_clk`` edge that loads the read data, so two
reads of a counting counter return values that do not decrease (modulo
wrap), and each lies between the counts at the address handshake and at the
data handshake.

``CTRL`` is written in the control domain and used in the core domain from
the core edge that coincides with the ``ctl_clk`` edge after the write
response handshake at the latest.

6 Memories
==========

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

The five register edges R0 to R4 meet the five-cycle limit from PC at the
port to hit at the port.

7.2 Visibility budget
---------------------

(Derived in full in the final document; the design must meet 12.)

8 Units and internal interfaces
===============================

8.1 Units
---------

The top level ``menkib_rpf`` only connects the units. The core reset port
register (``core_reset``, active high) is its only logic.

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
``counter_index``, ``counter_value``    both          Combinational read of one counter
``slots_in_use``                        track, ctl    Register, one bit a slot
======================================  ============  ===================================================================

A slot is released at the edge after the cycle in which all four of its
lines are counted and its in-flight count is zero. The signals between the
predecoder and the compactor (``line_*``, ``queue_room``), and between the
installer and the lookup, are internal to those pairs of units.

8.3 Wrappers
------------

================================================================  ======================================
Wrapper ports                                                     Cell
================================================================  ======================================
``rpf_clock_gate (clk, enable, test_enable, gated_clk)``          ``ICGx2_ASAP7_75t_R`` (CLK, ENA, SE, GCLK)
``rpf_sram_sp_256x64 (clk, ce, we, addr[7:0], wdata, rdata)``     ``fakeram_256x64``
``rpf_sram_tp_64x64 (clk, wen, waddr[5:0], wdata, ren,            ``fakeregfile_64x64``, write mask all ones,
raddr[5:0], rdata)``                                              ``wclk`` and ``rclk`` on ``clk``
================================================================  ======================================
