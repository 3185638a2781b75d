..
   ===========================================================================
   place_route_3.rst
   Four lanes: table plan and repair margins
   ===========================================================================

===========================================
Four lanes: table plan and repair margins
===========================================

1 Run
=====

The RTL of commit ``96519c1`` sets four lanes. It was synthesized with
``tools/synth.tcl`` of that commit to 63,324 cells and 18 macros, and
taken from the floorplan to the finished layout in ``build/bullfinch`` in
81 s on six threads, then to GDS and the picture. The floorplan is
described in ``doc/floorplan.rst``.

2 Weight tables
===============

At four lanes the core is 220.6 x 138.0 um and the band leaves about
95 um below it. Two stacked pairs in one column need 95 um with their
gaps, so ten table macros cannot stand in two stacked columns. The plan in
``flow/settings.tcl`` stands the row stage's pair stacked under the west
end of the band and all lane pairs side by side, the east column dropped
by 15.12 um so that it leaves the mouth of channel 3 clear. The trial
global route after placement used 18.5 % of the routing resources with no
overflow, and its tightest place, at 91 % of what the detailed router can
fill, lies in the channel between the east column's tables.

3 Repair margins
================

With setup repaired to 0 ps, the finished layout missed setup on a row
stage sum by a few picoseconds once the router's extraction replaced the
estimates::

   Startpoint: u_row_stage.lower[1][2][14]$_DFF_P_
   Endpoint: u_row_stage.pair[1][1][28]$_DFF_P_
                              -2.6   slack (VIOLATED)

Setup repair now aims 10 ps past zero at placement, after the tree and at
the global route. A first try at 15 ps, with a hold margin of 3 ps at the
global route, left a hold miss at a store bank's data input, where the
macro's clock came 24 ps after its channel register's and the macro wants
45 ps of hold::

   u_store.g_row[3].u_channel.g_set[0].u_bank.u_macro/wd_in[42]
                              -4.4   slack (VIOLATED)

so the global route now keeps the same 5 ps hold margin as the tree stage.

=====================  ============  ============  ============
Figure                 Margins 0/3   Trial 15/3    Kept 10/5
=====================  ============  ============  ============
Setup WNS, SS          -2.6 ps       13.0 ps       21.9 ps
Setup TNS, SS          -3.8 ps       0.0 ps        0.0 ps
Hold WNS, FF           3.2 ps        -4.4 ps       6.0 ps
SLVT share of cells    not counted   31.6 %        32.1 %
Hold cells             not counted   5,351         5,866
=====================  ============  ============  ============

4 Kept run
==========

The kept run has 73,938 placed cells (10,589 um2, 66 % of the core with
the macros), no overflow, no router violation, and a clean floorplan
check (``scripts/check_floorplan.py``: 12 passed). The stall path, from
the flow's own reports, is given below.

=============================  ==============  ==============
Segment and check              After placing   Finished
=============================  ==============  ==============
vtx_ready to register, SS max  255.6 ps        142.6 ps
vtx_ready to register, FF min  9.5 ps          25.7 ps
register to enables, SS max    212.2 ps        112.7 ps
register to enables, FF min    84.3 ps         89.2 ps
=============================  ==============  ==============

At placement the clocks are ideal, which is why the slacks fall once the
tree is built. The tree has 621 buffers in 8 levels, 253 to 282 ps of
insertion delay at SS and 28.9 ps of skew within it, and the worst clock
slew on the finished layout is 49.7 ps. SLVT at 32.1 % of the cells is
close to its 35 % limit. The sign-off command, the IR drop and the
clock-pin slew at each corner were not run on this layout.
