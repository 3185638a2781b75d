..
   ===========================================================================
   release_3.rst
   Release run of Bullfinch 1.2
   ===========================================================================

=============================
Release run of Bullfinch 1.2
=============================

1 Run
=====

Commit ``12ec52d`` was cloned into an empty folder, with no ``build/``,
beside a copy of the locked limits, and ``make signoff THREADS=8`` ran
there with an empty home folder. It synthesized the frozen RTL, built the
layout of release 1.0 from the floorplan to GDS, applied the patch of
release 1.1 to a copy of the sources and ran its ECO, ran the power
recovery of release 1.2 on the result, wrote the hand-off views of all
three layouts, and ran for each layout the whole sign-off command, the
four-state reset check and every own check of ``doc/checks.rst``, with
the four-state testbench runs and the flag-path mutants for the RTL of
releases 1.0 and 1.1. It
ended with exit status 0 after 71 min 58 s, of which the three sign-off
runs took about 18 min each.

All three layouts are the ones of the records. The final DEF of release
1.0 has the sha256 of run 10 (``cfa37ea2...``), that of release 1.1 the
sha256 of ECO 1 (``f71909dc...``), and that of release 1.2 the sha256 of
run 14 (``b8f4394e...``). The views that ``make handoff``, ``make
eco-handoff`` and ``make eco2-handoff`` wrote equal their committed copies
(check ``rebuilt`` of each configuration). The three sign-off runs ended
as follows.

.. code-block:: text

   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults

   SIGNOFF PASS bullfinch-eco1: 31 passed; not applicable: antenna, levels,
   faults

   PASS  frozen       7 of 7 items passed
   OPEN  goals        9 of 10 items passed, 0 s
           fail logic_power_mw: 31.16 (at most 31) [open: 31.16 mW against
           at most 31.0 mW (run 14, 1.92 mW saved of 2.08); ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN bullfinch-eco2 (not signed off): 30 passed; open: goals;
   not applicable: antenna, levels, faults

The own checks reported the lines below.

======================================  ===========  ===========  ===========
Check                                   Release 1.0  Release 1.1  Release 1.2
======================================  ===========  ===========  ===========
four-state testbench runs               11 passed    12 passed    RTL of 1.1
four-state reset of the final netlist   2 passed     2 passed     2 passed
``scripts/check_clock_slew.sh``         6 passed     6 passed     6 passed
``scripts/check_floorplan.py``          12 passed    12 passed    12 passed
``scripts/check_pin_order.py``          3 passed     3 passed     3 passed
``scripts/check_scan_shift.py``         18 passed    18 passed    18 passed
``scripts/check_slvt_share.py``         1 passed     1 passed     1 passed
``scripts/check_stall_path.sh``         8 passed     8 passed     8 passed
``scripts/flag_mutants.sh``             not run      14 of 14     RTL of 1.1
======================================  ===========  ===========  ===========

None failed. On the layout of release 1.2 the scan shift found 16 chains
of 649 flops shifting inverted, the worst clock-pin slew was 51.4 ps at
SS, the SLVT share 9.14 %, and the stall path held +148.1 ps of setup at
SS and +19.7 ps of hold at FF from the pin to the stall register. From the
stall register to the clock-gate enables, setup at SS fell from 99.4 ps
in release 1.1 to 18.1 ps, because the recovery spent that slack too.

2 Release bars
==============

``signoff run signoff/bullfinch_eco2.toml --release`` ran on the same
layout of release 1.2 in the working build (24 min, six threads). It
passed 30 checks, the ``record`` check among them with all 19 figures
within 2 % of ``runs/signoff.csv``, and failed on the open goal alone:

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail logic_power_mw: 31.16 (at most 31) [open: 31.16 mW against
           at most 31.0 mW (run 14, 1.92 mW saved of 2.08); three recipes
           missed it (runs/eco_2.rst section 5): ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL bullfinch-eco2 (not signed off): 30 passed; failed: goals;
   not applicable: antenna, levels, faults

Release 1.2 is therefore not signed off. Releases 1.0 and 1.1 are, as in
``runs/release_2.rst``.

The layout of run 15 replaced that of run 14 as release 1.2, and its
release run, which passed, is recorded in ``runs/release_4.rst``.
