.. ===========================================================================
.. i1_to_i3_power_grid.rst : static drop and the power grid
.. ===========================================================================

======================================
Runs i1 to i3: static drop of the grid
======================================

The drop analysis of the sign-off command feeds each rail at bump sites on
its own M9 straps, a 16 um pad every 40 um of height in columns at least
20 um apart (block specification, section 7.6), with 4 mW for each tier
macro and the region buffers at their Liberty power. The limit is 2% per
rail, 12.6 mV at 0.63 V.

1 Cause and fix
===============

Run i1, on the grid with M7, M8 and M9 straps every 21.6 um, read 13.4% on
VDD and 13.5% on VSS::

  fail drop/VDD: 13.367 % (at most 2), 84.2 mV at u_lookup.g_bank[3].g_way[1].u_ram.u_macro
  fail drop/VSS: 13.515 % (at most 2), 85.1 mV at u_lookup.g_bank[0].g_way[3].u_ram.u_macro

A map of the worst node in 20 um squares showed 10 to 18 mV over most of
the tier and 73 to 84 mV at two columns of macros only. A tier macro is
16.72 um wide, so with M7 straps every 21.6 um some macros had no VDD or no
VSS M7 strap over them and drew their current sideways through the 0.288 um
M6 straps. Run i2 gave the tier macros their own M7 straps every 5.4 um,
halved the core's M7 pitch to 10.8 um, and widened M8 and M9 to 2.0 um (the
widest the layers allow) every 10.8 um. The drop fell to 2.45% on VDD, and
VSS passed::

  fail drop/VDD: 2.4516 % (at most 2), 15.4 mV at g_region_buffer[1].u_buffer.u_macro

The map now showed 1 to 7 mV everywhere except the four region buffers
(10.5 to 15.4 mV). Each draws through its two clock pins about twice the
power of a tier macro, but had only the core's straps. Run i3 gives the
region buffers the tier's dense grid.

2 Figures
=========

The figures of the three runs are given in the following table.

=====  ==============================================  ============  ============
Run    Grid                                            VDD drop      VSS drop
=====  ==============================================  ============  ============
i1     M7, M8, M9 every 21.6 um, M8 and M9 1.6 um      13.37%        13.52%
i2     tier M7 every 5.4 um, core M7 10.8 um, M8 and   2.45%         pass
       M9 2.0 um every 10.8 um
i3     region buffers with the tier's grid             see the       see the
                                                       sign-off run  sign-off run
=====  ==============================================  ============  ============

3 Not checked
=============

The macros have no power model of their own, so the drop rests on their
Liberty power and the stated figures, and is an estimate. Current density
is not judged.
