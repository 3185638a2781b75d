..
   ===========================================================================
   release_5.rst
   Release run of Bullfinch 1.3, the 1.6 GHz grade
   ===========================================================================

================================================
Release run of Bullfinch 1.3, the 1.6 GHz grade
================================================

1 Run
=====

Commit ``1a259db`` was cloned into an empty folder, with no ``build/``,
beside a copy of the locked limits, and ``make signoff THREADS=8`` ran
there with an empty home folder. It synthesized the frozen RTL and built
the layout of release 1.0, applied the patch of release 1.1 to a copy of
the sources and ran its ECO, ran the power recovery of release 1.2 on the
result, made a second patched copy for the 1.6 GHz grade and laid it out
at 625 ps (run 17 of ``runs/speed_grade.rst``), wrote the hand-off views
of all four layouts, and ran for each layout the whole sign-off command,
the four-state reset check and every own check of ``doc/checks.rst``, with
the four-state testbench runs and the flag-path mutants. It ended with
exit status 0 after 99 min 47 s, beside a CI run for its first half hour
and DRC draws on four threads.

All four layouts are the ones of the records. The final DEFs have the
sha256 of run 10 (``cfa37ea2...``), of ECO 1 (``f71909dc...``), of run 15
(``c594dbb5...``) and of run 17 (``63190be0...``). The views that the
four hand-off targets wrote equal their committed copies (check
``rebuilt`` of each configuration). The four sign-off runs ended as
follows.

.. code-block:: text

   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults

   SIGNOFF PASS bullfinch-eco1: 31 passed; not applicable: antenna, levels,
   faults

   SIGNOFF PASS bullfinch-eco2: 31 passed; not applicable: antenna, levels,
   faults

   PASS  frozen       4 of 4 items passed, 300 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=80.584 period_ns=0.625 setup_slack_ns=0.027712
   hold_slack_ns=0.002803
   SIGNOFF PASS bullfinch_1600: 31 passed; not applicable: antenna, levels,
   faults

The own checks reported the lines below.

======================================  ===========  ===========  ===========  ===========
Check                                   Release 1.0  Release 1.1  Release 1.2  Release 1.3
======================================  ===========  ===========  ===========  ===========
four-state testbench runs               11 passed    12 passed    RTL of 1.1   12 passed
four-state reset of the final netlist   2 passed     2 passed     2 passed     2 passed
``scripts/check_clock_slew.sh``         6 passed     6 passed     6 passed     6 passed
``scripts/check_floorplan.py``          12 passed    12 passed    12 passed    14 passed
``scripts/check_pin_order.py``          3 passed     3 passed     3 passed     3 passed
``scripts/check_scan_shift.py``         18 passed    18 passed    18 passed    18 passed
``scripts/check_slvt_share.py``         1 passed     1 passed     1 passed     1 passed
``scripts/check_stall_path.sh``         8 passed     8 passed     8 passed     8 passed
``scripts/flag_mutants.sh``             not run      all caught   RTL of 1.1   RTL of 1.1
======================================  ===========  ===========  ===========  ===========

None failed. On the grade's layout the figures are those of
``runs/speed_grade.rst`` section 5: clock-pin slew 50.6 ps at SS, SLVT
31.52 %, 16 chains of 649 flops, and the stall path at +129.9 ps of setup
at SS and +15.9 ps of hold at FF from the pin, and +85.8 ps and +83.2 ps
from the stall register to the enables. The floorplan check held the die,
the core and the 371 pins to release 1.0's final DEF and reported a
starting utilization of 62.92 %.

2 Release bars
==============

``signoff run signoff/bullfinch_1600.toml --release`` then ran in the same
clean checkout on the layout that ``make signoff`` had built (21 min,
beside a DRC draw). It passed, with the ``record`` check's 18 figures
within their bounds of ``runs/signoff.csv`` and no open item:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bullfinch_1600: 31 passed; not applicable: antenna, levels,
   faults

Release 1.3 is therefore signed off, and releases 1.0 to 1.2 stay signed
off, as in ``runs/release_4.rst``.

3 DRC draws
===========

Beside the release run, the DRC check ran alone on the grade's layout in
the working build, which has the same final DEF, with 18 further seeds
(1 to 10, 101 to 104 and 201 to 204), each in 11 to 15 minutes on four
threads. Every draw passed. ``scripts/eco_windows.py``, given release
1.0's final DEF as the start, finds cells or wires of the grade in 336 of
the die's 345 windows of about 10 um. With the whole run of
``runs/speed_grade.rst`` the draws judged 243 of them, all clean. Of the
93 windows that no draw reached, 68 hold wires only, nearly all over the
macros, and 25 hold cells as well.
