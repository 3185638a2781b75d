..
   ===========================================================================
   release_1.rst
   Release run of Bullfinch 1.0
   ===========================================================================

=============================
Release run of Bullfinch 1.0
=============================

1 Run
=====

The release commit ``92dd82f`` was cloned into an empty folder, with no
``build/``, and ``make signoff THREADS=8`` ran there. It synthesized the
RTL, built the layout from the floorplan to GDS with the hold ECO, wrote
the hand-off views, ran the whole sign-off command, the four-state
testbench runs, the four-state reset check and every own check of
``doc/checks.rst``, and ended with exit status 0 after 17 min 52 s. The
layout is run 10 of ``runs/README.rst``: its final DEF has the same
sha256 (``cfa37ea2...``) as the run 10 of ``place_route_5.rst``, and each
of the six views that ``make handoff`` wrote equals its committed copy in
``handoff/`` byte for byte. The sign-off command ended::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults

The own checks that followed reported::

   signoff: four-state testbench runs             11 passed, 0 failed
   signoff: four-state reset of the final netlist  2 passed, 0 failed
   signoff: scripts/check_clock_slew.sh           6 passed, 0 failed
   signoff: scripts/check_floorplan.py           12 passed, 0 failed
   signoff: scripts/check_pin_order.py            3 passed, 0 failed
   signoff: scripts/check_scan_shift.py          18 passed, 0 failed
   signoff: scripts/check_slvt_share.py           1 passed, 0 failed
   signoff: scripts/check_stall_path.sh           8 passed, 0 failed

In the same checkout ``signoff run signoff/bullfinch.toml --release``
then applied the release bars, under which nothing may stand open, in
10 minutes, and ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults

``make signoff THREADS=8`` was repeated from a clean checkout of commit
``f54cc8e``, which adds only records and documents to the release commit.
It built the same final DEF, ended with ``SIGNOFF PASS bullfinch: 30
passed``, and every own check passed again, in 18 min 44 s.

2 Figures
=========

The figures of the run equal those of ``signoff_3.rst`` on the same
layout. The main ones are listed below. Figures at the macros rest on
their typical-only Liberty and are estimates.

==============================  ============================================
Figure                          Release run
==============================  ============================================
Setup slack, SS, both modes     +22.2 ps (shift +73.2 ps, the reset bound)
Hold slack, FF, both modes      +2.9 ps
Throughput, workload            669 vertices per kcycle
Latency, worst                  23 cycles
Placed cells                    72,419 (63,306 synthesized)
Power, workload                 70.5 mW, 37.4 mW of it in the macros
Static IR drop                  1.96 % (13.7 mV)
Coverage, lines and branches    100 %, 100 %
Mutants caught, all, control    86.7 %, 85 %
Clock-tree slew, worst          51.7 ps at SS
Stall path, worst               +19.8 ps, hold at FF from vtx_ready
SLVT share                      15.63 %
Scan                            16 chains of 648 flops
==============================  ============================================

3 DRC on further windows
========================

The DRC check of a whole run judges 69 of the die's 345 windows of 10 um,
drawn by a seed. To judge more of the layout, the check ran alone on
run 10 with four further draws (``signoff run ... --only drc --seed N``,
N = 1 to 4). Each passed::

   PASS  drc          3 of 3 items passed, 705 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others

With the draw of the whole run, the five draws cover 185 different windows
of 345, counted from the extent of each window's clipped layout. No
marker outside the rules that stock blocks also break was found in any
of them.

4 Unchecked
===========

DRC ran on 185 of the 345 windows over five draws, and the markers in
rules that stock blocks also break were not judged. The macros are black boxes in DRC and
LVS. The rtl check left 2,458 of 32,659 compare points to 20,000 random
cycles. The drop assumes the top's M8 plan of ``doc/integration.rst``
section 4. ``doc/release.rst`` section 8 lists these with their reasons.
