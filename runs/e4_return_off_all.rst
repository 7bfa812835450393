.. ===========================================================================
.. e4_return_off_all.rst : release 1.3 as an all-layer ECO
.. ===========================================================================

==================================================
Run e4: RETURN_OFF in new cells, three attempts
==================================================

Release 1.3 was built as an all-layer ECO on the routed release 1.2
layout (DEF checksum ``99dca53f``): the points of the metal-only patch,
found by function, with new cells in place of the spares, placed beside
their loads with every start cell fixed (ECO plan, section 9). It closes
hold and every other check that was run before the whole sign-off, and
misses setup at SS by 24.1 ps on 48 gate enables and queue counts of
the installer. The miss stands in ``signoff/pending``.

1 Edit
======

``make r13-eco`` ran the edit, detailed route, repair, refill and GDS of
attempt 2 in 28 s at 8 threads (stage times 4, 2, 8, 3 and 11 s). The
edit wrote::

   fillers removed:   331480
   cells added:       189
   spares joined:     1
   pins connected:    779
   start pins moved:  54
   nets created:      190
   start cells moved: 0
   cells placed far:  101 (over 2 um from their start point)
   decap removed:     132 cells, 23.765 um2, 4098 fins, about 423.5 fF
   worst slack max -37.4
   worst slack min 12.3

The 132 decap cells removed are 0.7% of the 19,486 of release 1.2 and
about 0.6% of its estimated 70 pF (block specification, section 9.5).
The repair sized four NOR2 gates from x1 to x2 and then found no larger
cell for the eight cells left on missing paths::

   routed         setup   -38.5 ps  hold    56.4 ps  slew  173.2 ps (worst through an ECO cell)
   round 1        setup   -36.1 ps  hold    56.4 ps  slew  173.3 ps (worst through an ECO cell)

The routed netlist was simulated beside the synthesized RTL of the
function patch alone, without the structure patch (``make
r13-function-check``), and no endpoint differed on 393,216 vectors, while
the release 1.2 netlist differed.

2 Attempts
==========

The following table gives worst setup at SS for each attempt (ECO plan,
section 9.6), from the flow's estimate at global route, its own
extraction after routing and repair, and the sign-off's slack check
(``signoff run signoff/menkib_rpf_eco_all.toml --only slack``).

=======  ===============================================  ==========  ==========  ==========
Attempt  Change                                           Global rt   Routed      Sign-off
=======  ===============================================  ==========  ==========  ==========
1        Planned mapping, one NOR2 and inverter a lane    -201.1 ps   --          --
2        NOR2 beside each gate, RETURN_OFF tree, tapped   -37.4 ps    -36.1 ps    -24.1 ps
         ``group_enqueue``, selects per half
3        Type decoded at the region buffers               -85.0 ps    --          --
3        Buffered type taps at the buffers                -106.1 ps   --          --
3        OAI21 roots and terms, wide type nets            -66.9 ps    -74.1 ps    --
3        OAI21 data-select terms alone                    -44.3 ps    -38.4 ps    -32.5 ps
=======  ===============================================  ==========  ==========  ==========

Attempt 1 failed on the lanes' shared NOR2 (25 fF, 300 ps of slew) and on
``group_enqueue``, whose load the four selects raised from 14 to 34 fF.
Attempt 2 gave each gate its own NOR2, tapped ``group_enqueue`` with one
buffer and halved the selects, which left the paths from the RETURN_OFF
flip-flop at +3.7 ps and the REC_OFF selects at +84 ps, and the type bits
of region buffer 2 as the limit. The sign-off's worst path of attempt 2
reads::

   17   82.28  0.0430  0.2398  0.5185 ^ g_region_buffer[2].u_buffer.u_macro/rdata_out[40]
    1    0.98  0.0231  0.1024  0.6209 v eco13_lane2_low_return_term/Y (NOR2x2_ASAP7_75t_L)
    2    2.19  0.0165  0.0292  0.6502 v eco13_lane2_term_masked/Y (AO31x2_ASAP7_75t_L)
   ...
   fail setup/func/SS: -0.024093 ns, ... to u_installer.g_queue[0].g_entry[8].u_gate.u_cell/ENA;
        48 of 21988 endpoints miss, by 0.4213 ns in all

The same mapping under the instance names of an earlier build read
-22.2 ps on 22 endpoints: the names set the order in which the new cells
are legalized and routed.

The read net crosses about 100 um to the lane logic, and its delay falls
on whichever gate takes the bit first. Decoding at the buffer put it on
the AND3x4's output wire, a tap buffer added its own delay, wider wires
added capacitance, and OAI21 terms moved it onto type[2]. Hold stayed at
+14.6 ps at FF, as in release 1.2.

3 Unchecked
===========

The all-layer ECO's whole sign-off and own checks are recorded in run
s22. The timing at global route and after routing is the flow's own
estimate and extraction, and the region buffers' timing views are
typical only.
