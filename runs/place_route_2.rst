..
   ===========================================================================
   place_route_2.rst
   Macro spacing and scan chain order
   ===========================================================================

====================================
Macro spacing and scan chain order
====================================

1 Run
=====

The three-lane netlist of ``place_route_1.rst`` went from the floorplan
to the finished layout in about 80 s on six threads, and to GDS in 14 s
more. Two faults of the first floorplan and one of
the first stitch were mended in this run.

2 Router violations at macro edges
==================================

The detailed route of ``place_route_1.rst`` ended with five violations,
all at macro edges on M4::

   violation type: Metal Spacing
     srcs: inst:u_store.g_row\[0\].u_channel.g_set\[1\].u_bank.u_macro
           inst:u_store.g_row\[1\].u_channel.g_set\[0\].u_bank.u_macro
     bbox = (46.9060, 88.5600) - (46.9260, 130.5600) on Layer M4
   violation type: Metal Spacing
     srcs: net:_008696_ inst:u_row_stage.u_weights.u_bd_macro.u_macro
     bbox = (20.1520, 64.8000) - (20.1760, 64.8480) on Layer M4

Three came from bank pairs that stood back to back 0.02 um apart, after
each bank was snapped to the site grid, so that their M4 obstructions
broke the spacing rule. Two came from the two tables of a pair, which
abutted, so that a wire to a pin at the corner of one ran against the
obstruction of the other. Bank pairs now stand 0.54 um apart and the two
tables of a stacked pair 2.16 um apart. Both gaps lie within the halos, so
no row is left in them. The route then ended with no violation.

3 Hold buffers on scan hops
===========================

Chains were first ordered by place alone. The hold repair then put 5,724
delay cells into the layout, many on SI pins, where the next flop of a
chain hung on another clock gate than the one before. The stitch now
keeps the flops of one clock branch together within each column. The
kit's hold cells (HB1xp67 to HB4xp67) are freed for hold repair, where
the kit's ``*xp*`` bar had kept them out.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Hold cells in the layout   5,724         4,464
Placed cells               60,171        59,145
Setup WNS, SS, finish      10.8 ps       11.9 ps
Hold WNS, FF, finish       6.8 ps        5.8 ps
=========================  ============  ============

Most remaining hold cells sit on functional D paths between stages on
different clock gates (1,119 trees of them, against 490 on SI pins). A
tighter skew bound (15 ps against 30) left the tree's skew at 20 ps and
the count unchanged, so it was not kept.
