..
   ===========================================================================
   release_6.rst
   Release run of Bullfinch 1.4, the compact derivative
   ===========================================================================

=======================================================
Release run of Bullfinch 1.4, the compact derivative
=======================================================

1 Run
=====

Commit ``9b0403f`` was cloned into an empty folder, with no ``build/``,
beside a copy of the locked limits, and ``make signoff THREADS=8`` ran
there with an empty home folder. It built the layouts of releases 1.0,
1.1, 1.2 and 1.3 as before, made a third patched copy of the sources for
the compact derivative and laid it out in its own outline (run 20 of
``runs/compact.rst``), wrote the hand-off views of all five layouts, and
ran for each layout the whole sign-off command, the four-state reset
check and every own check of ``doc/checks.rst``, with the four-state
testbench runs and the flag-path mutants. It ended with exit status 0
after 131 min 30 s, beside DRC draws on four threads in the working
build.

All five layouts are the ones of the records. The final DEFs have the
sha256 of run 10 (``cfa37ea2...``), of ECO 1 (``f71909dc...``), of run 15
(``c594dbb5...``), of run 17 (``63190be0...``) and of run 20
(``888dabcd...``). The views that the five hand-off targets wrote equal
their committed copies (check ``rebuilt`` of each configuration). The five
sign-off runs ended as follows.

.. code-block:: text

   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults
   SIGNOFF PASS bullfinch-eco1: 31 passed; not applicable: antenna, levels,
   faults
   SIGNOFF PASS bullfinch-eco2: 31 passed; not applicable: antenna, levels,
   faults
   SIGNOFF PASS bullfinch_1600: 31 passed; not applicable: antenna, levels,
   faults

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=29043 core_area_um2=27211 cell_area_um2=10909
   power_mw=69.967 period_ns=0.703 setup_slack_ns=0.023146 hold_slack_ns=0.003191
   SIGNOFF PASS bullfinch_compact: 31 passed; not applicable: antenna,
   levels, faults

The own checks reported the lines below.

======================================  ==========  ==========  ==========  ==========  ==========
Check                                   1.0         1.1         1.2         1.3         1.4
======================================  ==========  ==========  ==========  ==========  ==========
four-state testbench runs               11          12          RTL of 1.1  12          12
four-state reset of the final netlist   2           2           2           2           2
``scripts/check_clock_slew.sh``         6           6           6           6           6
``scripts/check_floorplan.py``          13          13          13          15          14
``scripts/check_pin_order.py``          3           3           3           3           3
``scripts/check_scan_shift.py``         18          18          18          18          18
``scripts/check_slvt_share.py``         1           1           1           1           1
``scripts/check_stall_path.sh``         8           8           8           8           8
``scripts/flag_mutants.sh``             not run     all caught  RTL of 1.1  RTL of 1.1  RTL of 1.1
======================================  ==========  ==========  ==========  ==========  ==========

The numbers are the passed items, and none failed. The floorplan check
has one item more than in ``runs/release_5.rst``, the flops outside the
chains, and on the derivative the die area against its ceiling. On the
derivative's layout the figures are those of ``runs/compact.rst``
sections 3 and 5.

2 Release bars
==============

``signoff run signoff/bullfinch_compact.toml --release`` then ran in the
same checkout on its final DEF.
It passed every check, with no open item, in 15 min 34 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=69.967 period_ns=0.703 setup_slack_ns=0.023146
   hold_slack_ns=0.003191
   SIGNOFF PASS bullfinch_compact: 31 passed; not applicable: antenna,
   levels, faults

3 DRC draws
===========

Beside the release run, the DRC check ran alone on run 20 in the working
build, which has the same final DEF, with 12 further seeds. Every draw
passed, and with the whole run they judged 214 of the die's 308 windows,
all clean (``runs/compact.rst`` section 6).

4 Not run
=========

No metal-only fix was made with the spare cells. The macro figures rest
on their typical-only Liberty, as in every release.
