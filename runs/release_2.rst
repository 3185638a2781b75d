..
   ===========================================================================
   release_2.rst
   Release run of Bullfinch 1.1
   ===========================================================================

=============================
Release run of Bullfinch 1.1
=============================

1 Run
=====

Commit ``59f87f9`` was cloned into an empty folder, with no ``build/``,
beside a copy of the locked limits, and ``make signoff THREADS=8`` ran
there with an empty home folder. It synthesized the frozen RTL, built the
layout of release 1.0 from the floorplan to GDS, applied the patch to a
copy of the sources, synthesized the copy, ran the ECO stages on the
release's final database, wrote the hand-off views of both layouts, and
ran for each layout the whole sign-off command, the four-state testbench
runs, the four-state reset check and every own check of
``doc/checks.rst``, and for release 1.1 the mutants of the flag path. It
ended with exit status 0 after 53 min 23 s, of which the two sign-off
runs took about 18 min each.

Both layouts are the ones of the records. The final DEF of release 1.0 has
the sha256 of run 10 (``cfa37ea2...``), and the ECO's final DEF has the
sha256 of the layout of ``runs/eco_1.rst`` (``f71909dc...``). The views
that ``make handoff`` and ``make eco-handoff`` wrote equal their committed
copies in ``handoff/`` and ``handoff/1.1/`` (check ``rebuilt`` of each
configuration). The two sign-off runs ended::

   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults

   PASS  frozen       6 of 6 items passed, 355 s
           note: placement: frozen.except allows 12 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bullfinch-eco1: 31 passed; not applicable: antenna, levels,
   faults

The own checks reported the lines below, first on release 1.0 and then on
release 1.1.

======================================  ===========  ===========
Check                                   Release 1.0  Release 1.1
======================================  ===========  ===========
four-state testbench runs               11 passed    12 passed
four-state reset of the final netlist   2 passed     2 passed
``scripts/check_clock_slew.sh``         6 passed     6 passed
``scripts/check_floorplan.py``          12 passed    12 passed
``scripts/check_pin_order.py``          3 passed     3 passed
``scripts/check_scan_shift.py``         18 passed    18 passed
``scripts/check_slvt_share.py``         1 passed     1 passed
``scripts/check_stall_path.sh``         8 passed     8 passed
``scripts/flag_mutants.sh``             not run      14 of 14 caught
======================================  ===========  ===========

None failed. On the ECO layout the scan shift found 16 chains of 649 flops,
each shifting its input inverted in 649 cycles, the clock-tree slew was
51.7 ps at SS at worst, and the stall path kept +147.8 ps of setup and
+19.9 ps of hold slack from vtx_ready.

In the same checkout ``signoff run signoff/bullfinch_eco1.toml --release``
then applied the release bars, under which nothing may stand open, in
15 min 16 s, and ended::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bullfinch-eco1: 31 passed; not applicable: antenna, levels,
   faults

2 Figures
=========

The main figures of the two layouts are given below. Figures at the macros
rest on their typical-only Liberty and are estimates.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Setup slack, SS, func           +22.2 ps            +22.2 ps
Setup slack, SS, shift          +73.2 ps            +73.2 ps
Hold slack, FF, both modes      +2.9 ps             +2.9 ps
Throughput, workload            669 per kcycle      669 per kcycle
Latency, worst                  23 cycles           23 cycles
Placed cells                    72,419              72,462
Power, workload                 70.5 mW             70.5 mW
Static IR drop                  1.96 % (13.7 mV)    1.96 % (13.7 mV)
Coverage, lines and branches    100 %, 100 %        100 %, 100 %
Mutants caught, all, control    86.7 %, 85 %        86.7 %, 85 %
Clock-tree slew, worst          51.7 ps at SS       51.7 ps at SS
Stall path, worst               +19.8 ps            +19.9 ps
SLVT share                      15.63 %             15.62 %
Scan                            16 chains of 648    16 chains of 649
==============================  ==================  ==================

3 DRC on further windows
========================

The whole runs judged the die's default draw of 69 windows. To judge the
windows that the ECO changed, the DRC check ran alone on the ECO layout
with 26 further seeds (``runs/eco_1.rst`` section 6). All 27 draws
passed. Together they judged 91 of the 93 windows that hold a cell or a
rerouted wire of the ECO, and 249 of the 345 windows of the die. The two
windows left hold wires only, over the fourth store bank, and are listed
with their nets in that record.

4 Unchecked
===========

The macros are black boxes in DRC and LVS, and the markers in rules that
stock blocks also break are not judged. The rtl check left 2,457 of
32,707 compare points of release 1.1 to 20,000 random cycles. The drop
assumes the top's M8 plan of ``doc/integration.rst`` section 4.
``doc/release.rst`` section 8 lists these with their reasons.
