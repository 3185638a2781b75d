..
   ===========================================================================
   place_route_1.rst
   Port budgets and hold behind the clock tree
   ===========================================================================

====================================
Port budgets behind the clock tree
====================================

1 Run
=====

The first three-lane RTL, as it stood just before commit ``7c2642f``, was
synthesized with ``tools/synth.tcl`` into a scratch folder and taken
through the stages one at a time while the scripts were written. After the
clock tree the global route stage read the SDC again without
``clock_tree_built``, so the port budgets of ``constraints/ports.sdc``
counted from an ideal clock at 0 ps while the registers were clocked 230
to 290 ps later.

2 Failure
=========

Hold repair at the global route started from 8,902 failing endpoints,
most of them SE pins behind scan_en and the SI pins behind scan_in. The
worst was -242.9 ps at the SI pin of
``u_store.g_row[0].u_channel.row_data[59]``, and the repair put in 3,471
buffers to reach +6.7 ps. Setup failed at the vertex outputs, which
launched late against an output delay at the ideal edge, the worst by
-18.1 ps on vtx_data[145].

3 Fix
=====

Every stage behind the tree now sets ``clock_tree_built`` before it reads
the SDC, and propagates the clocks (``load_checkpoint`` in
``flow/common.tcl``). The same netlist then gave the figures below at the
global route.

========================  ============  ============
Figure                    Before        After
========================  ============  ============
Setup WNS, SS             -18.1 ps      9.1 ps
Setup TNS, SS             -848.6 ps     0.0 ps
Hold endpoints to repair  8,902         2
Hold buffers added        3,471         1,748
Hold WNS, FF              6.7 ps        5.7 ps
========================  ============  ============

The 1,748 buffers of the repaired run pad ends that met hold by less than
the 5 ps margin. The detailed route of this run left five violations,
which ``place_route_2.rst`` treats.
