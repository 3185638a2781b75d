..
   ===========================================================================
   place_route_4.rst
   Clock skew bound, cell flavours and macro hold margin
   ===========================================================================

=================================================
Skew bound, cell flavours and macro hold margin
=================================================

1 Run
=====

The four-lane netlist of ``place_route_3.rst`` (RTL of commit ``96519c1``,
63,324 cells, unchanged by the constraints of commit ``dddd7b7``) was
taken from the placement of ``place_route_3.rst`` through the later stages
while three settings were decided, then from the floorplan to GDS in
``build/bullfinch`` with the scripts of commit ``12dc1ca`` and later. The
whole flow took 2 min on six threads while other jobs shared the machine,
about half of it in the global route stage.

2 Skew bound
============

When the flow was held to OpenROAD's own options, the clock tree was built
without the place-and-route tool's own skew bound. The tree then spent
skew on setup slack: 119.4 ps of skew, with 222.6 to 342.0 ps of
insertion delay, and the finished layout missed hold by 11.2 ps at FF
(TNS -347 ps). The bound of 30 ps now comes from
``tools/hooks_place_route.tcl``, and the tree is 25 to 29 ps wide again.

3 Cell flavours
===============

Setup repair swapped cells to SLVT freely, which took the share of SLVT
cells to 32.1 % against the limit of 35 %. Repair now keeps each cell's
flavour (``-skip_vt_swap``) and buffers and sizes instead. Setup after the
tree then starts at -86 ps on scan_en into the clock gates' test enables,
whose clocks arrive early, and the stage ends at -46.9 ps on a lane's
cross product. The global route stage closes it. Keeping the flavours at
placement alone was tried and left 30.8 % SLVT, since the later stages
swap as much.

4 Macro hold margin
===================

With the flavours kept, one input of a store bank ended at +2 to +3 ps of
hold at FF after routing, although the global route had repaired it with a
5 ps margin. The bank's clock comes through its own gate and a BUFx12 some
26 ps after its channel register's, the macro wants 45 ps of hold, and the
routed wires moved the path by about 10 ps::

   u_store.g_row[3].u_channel.stored_data[35]$_DFF_P_/CLK    136.4
   u_store.g_row[3].u_channel.g_set[0].u_bank.u_macro/clk    162.2
                                                 -1.9   slack (VIOLATED)

Hold repair now runs with an early derate of 1.4 on the macros' checks,
about 20 ps more at their inputs, and the constraints are read again after
it. The figures of the variants, all on the finished layout, are listed
below.

=======================  ==========  ==========  ==========  ==========
Figure                   Swaps       Kept, 1.2   Kept, 1.4   Final run
=======================  ==========  ==========  ==========  ==========
Setup WNS, SS            21.9 ps     9.0 ps      10.0 ps     10.0 ps
Hold WNS, FF             6.0 ps      3.0 ps      6.2 ps      6.2 ps
Worst macro input hold   8.5 ps      3.0 ps      12.7 ps     12.7 ps
SLVT share of cells      32.1 %      18.8 %      15.3 %      15.3 %
Placed cells             73,938      74,665      76,685      76,685
Hold cells               5,866       5,505       6,769       6,769
=======================  ==========  ==========  ==========  ==========

5 Final run
===========

The final run has no overflow (19.9 % of the routing resources used, the
tightest place at 89 % in the east column's channel), no router violation
and a clean floorplan check (12 passed). The clock tree has 614 buffers in
8 levels, 262 to 287 ps of insertion delay at SS and 25.3 ps of skew in
the tree (65.6 ps with the OCV derates), and 48.7 ps of worst slew on the
finished layout. The stall path, from the flow's reports, is given below.

=============================  ==============  ==============
Segment and check              After placing   Finished
=============================  ==============  ==============
vtx_ready to register, SS max  249.1 ps        150.0 ps
vtx_ready to register, FF min  11.1 ps         18.6 ps
register to enables, SS max    207.7 ps        112.9 ps
register to enables, FF min    86.4 ps         93.3 ps
=============================  ==============  ==============

6 Sign-off checks
=================

The sign-off command's placement, grid, macros, routing and DRC checks
passed on this layout, as on that of ``place_route_3.rst`` (DRC on 69 of
345 windows). Its slack, clocks and electrical checks, on its own
extraction in both modes at SS, TT and FF, passed too, with the figures
below. Paths that touch the macros are estimates, since the macros have a
typical view only.

=====================  =====================
Figure                 Sign-off
=====================  =====================
Setup slack, func, SS  16.1 ps
Hold slack, func, FF   6.0 ps
Hold slack, func, TT   11.7 ps
Setup slack, shift     301.2 ps at SS
Hold slack, shift, FF  6.0 ps
Clock latency, SS      255.1 ps (mean)
Clock skew             26.9 ps
Port register skew     9.7 ps
Clock slew             33.1 ps
Power, workload        69.3 mW
Static IR drop         0.77 % (5.4 mV)
=====================  =====================

The power and IR drop checks passed as well. The drop was computed with
each supply fed over all 21 of its M7 pin shapes, so it shows the grid
from M7 down, not the feed from the top's M8 straps, which was not given.
The macros' power is an estimate. The early run passed lock, placement,
sdc, constrained and exceptions on this layout's placed DEF with the
constraints of commit ``f4f284f``, which bound core_rst_n to its first
synchronizer stage at 150 ps (100.9 ps of slack on the finished layout).
The LVS and logic checks were not run on this layout.
