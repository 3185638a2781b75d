..
   ===========================================================================
   integration.rst
   Notes for placing bullfinch in the shader cluster
   ===========================================================================

================================
Bullfinch integration notes
================================

1 Views
=======

Bullfinch is delivered as a hard macro of 227.502 x 142.290 um with its
long edge south. ``make handoff`` writes the views below into
``build/handoff``, each from the final layout.

=======================  ====================================================
File                     Content
=======================  ====================================================
bullfinch.gds            layout, standard cells and the kit's macro views merged
bullfinch.lef            abstract with pins, obstructions on M1 to M7
bullfinch_SS.lib         timing model at SS, 0.63 V, 100 C
bullfinch_TT.lib         timing model at TT
bullfinch_FF.lib         timing model at FF
bullfinch.v              final netlist, with scan chains
bullfinch.spef           parasitics of the final layout
bullfinch.sdc            the functional constraints as read, numbers resolved
func.sdc, shift.sdc      the constraints of the two modes as written
bullfinch.pins           the pin order along the south edge
=======================  ====================================================

Each Liberty view is written in a session with one corner loaded, and from
constraints without driving cells, because a view would otherwise count
the driver's delay into every arc. The written SDC files use the sign-off
helper that places port budgets at the mean clock arrival, so a top that
lacks it reads ``bullfinch.sdc`` instead.

2 Pins
======

All 369 signal pins are on M5 along the south edge, at a pitch of
0.480 um, in the order of ``bullfinch.pins`` from west to east. The command
interface lies in the west half, toward the patch fetch unit, and the
vertex interface in the east half, toward the vertex cache. core_clk is at
the centre of the edge.

The port budgets of the block are given below. They count from the mean
clock arrival at the block's registers.

=============================  ==========  ============================  ==================
Ports                          Direction   Budget                        Load or driver
=============================  ==========  ============================  ==================
cmd_valid, cmd_type, cmd_data  input       281 ps                        BUFx2_ASAP7_75t_R
cmd_ready                      output      281 ps                        4 fF
vtx_ready                      input       352 ps                        BUFx2_ASAP7_75t_R
vtx_valid, vtx_data, vtx_tag   output      316 ps                        8 fF
core_rst_n                     input       asynchronous, 8 cycles low    BUFx2_ASAP7_75t_R
scan_en, scan_in, scan_out     both        2.0 ns in shift at 5.0 ns     4 to 8 fF
=============================  ==========  ============================  ==================

3 Clock and reset
=================

core_clk drives a tree of 614 buffers with about 255 ps of mean insertion
delay at SS. The Liberty views carry the latency of each corner, and the
top should balance its own registers on the command and vertex interfaces
to that latency. core_rst_n is synchronized inside and must be held low for
at least 8 cycles of core_clk.

4 Power
=======

The block's supply pins are M7 straps, 21 for VDD and 21 for VSS at a
pitch of 10.8 um, running the height of the block. M8 and M9 are left to
the top. The drop analysis feeds the grid at the crossings of the top's M8
straps with these pins, with one VDD and one VSS strap every 43.2 um, the
first VDD strap 10.8 um above the south edge and VSS half a pitch above it
(``scripts/power_sources.py`` writes these points). A top with another M8
plan must recompute the drop. The block's drop comes on top of the top's
own, so the two levels share the 3% limit.

5 Scan
======

The 10,368 flops form 16 chains of 648 flops each, from ``scan_in[k]`` to
``scan_out[k]``, with scan_en at 1. Every hop inverts, because the scan flop
has only an inverted output, so a chain of 648 flops passes its input
unchanged. The macros are not scanned, and their chip enables are off while
scan_en is high.
