..
   ===========================================================================
   release_4.rst
   Second release run of Bullfinch 1.2
   ===========================================================================

====================================
Second release run of Bullfinch 1.2
====================================

1 Run
=====

Commit ``2d5c33e`` was cloned into an empty folder, with no ``build/``,
beside a copy of the locked limits, and ``make signoff THREADS=8`` ran
there with an empty home folder. It synthesized the frozen RTL, built the
layout of release 1.0 from the floorplan to GDS, applied the patch of
release 1.1 to a copy of the sources and ran its ECO, ran the power
recovery of release 1.2 (run 15 of ``runs/eco_2.rst``) on the result,
wrote the hand-off views of all three layouts, and ran for each layout
the whole sign-off command, the four-state reset check and every own
check of ``doc/checks.rst``, with the four-state testbench runs and the
flag-path mutants for the RTL of releases 1.0 and 1.1. It ended with exit
status 0 after 85 min 11 s, of which the three sign-off runs took 15 to
18 min each, beside DRC draws of section 3 on four threads.

All three layouts are the ones of the records. The final DEF of release
1.0 has the sha256 of run 10 (``cfa37ea2...``), that of release 1.1 the
sha256 of ECO 1 (``f71909dc...``), and that of release 1.2 the sha256 of
run 15 (``c594dbb5...``). The views that ``make handoff``, ``make
eco-handoff`` and ``make eco2-handoff`` wrote equal their committed copies
(check ``rebuilt`` of each configuration). The three sign-off runs ended
as follows.

.. code-block:: text

   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults

   SIGNOFF PASS bullfinch-eco1: 31 passed; not applicable: antenna, levels,
   faults

   PASS  frozen       7 of 7 items passed, 412 s
   PASS  power        3 of 3 items passed, 816 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=68.287 setup_slack_ns=0.003701 hold_slack_ns=0.003605
   logic_power_mw=30.843
   SIGNOFF PASS bullfinch-eco2: 31 passed; not applicable: antenna, levels,
   faults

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
of 649 flops shifting inverted, the worst clock-pin slew was 50.6 ps at
SS, the SLVT share 8.94 %, and the stall path held +148.9 ps of setup at
SS and +19.1 ps of hold at FF from the pin to the stall register. From
the stall register to the clock-gate enables, setup at SS fell from
99.4 ps in release 1.1 to 7.5 ps, because the recovery spent that slack
too. The clock-slew and stall-path checks of release 1.2 now read the
OpenRCX extraction that its finish step writes.

2 Release bars
==============

``signoff run signoff/bullfinch_eco2.toml --release`` then ran in the
same clean checkout on the layout that ``make signoff`` had built (14 min,
beside a DRC draw). It passed, with the ``record`` check's 19 figures
within their bounds of ``runs/signoff.csv`` and no open item:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bullfinch-eco2: 31 passed; not applicable: antenna, levels,
   faults

Release 1.2 is therefore signed off, and releases 1.0 and 1.1 stay signed
off, as in ``runs/release_2.rst``.

3 DRC draws
===========

Beside the release run, the DRC check ran alone on the layout of release
1.2 in the working build, which has the same final DEF, with 30 further
seeds. With the whole run of run 15 they judged 255 of the 330 windows
that the power recovery changed, all clean. The 75 others, which the
draws reach rarely because they lie over the macros, are listed in
``runs/eco_2.rst`` section 7.
