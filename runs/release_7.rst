..
   ===========================================================================
   release_7.rst
   Release run of Bullfinch 1.5, the metal-only fix
   ===========================================================================

=================================================
Release run of Bullfinch 1.5, the metal-only fix
=================================================

1 Run
=====

Commit ``f60f03e`` was cloned into an empty folder beside a copy of the
locked limits, and CI (``.ci/run``) ran there first with an empty home
folder. It built all six layouts to their recorded final DEFs
(``runs/README.rst``). ``make signoff THREADS=8`` then ran in the same
checkout. It kept the layouts that CI had built, wrote the hand-off views
of all six, and began the sign-off runs in the order of the Makefile. The
whole target would have taken about three hours, more than was left, so it
was stopped after the sign-off run of release 1.1, 46 min in. The parts
of the target for releases 1.5 and 1.4 were then run alone, with the same
commands, in that checkout (26 min 16 s for release 1.5 and 21 min 15 s
for release 1.4, each from its hand-off target). Releases 1.1
(own checks), 1.2 and 1.3 were not run again. Their layouts, views and
sign-off inputs are those of ``runs/release_6.rst``, apart from the new
``signoff/pending``, whose one row names release 1.5 only.

The views that the hand-off targets wrote equal their committed copies
(check ``rebuilt`` of each configuration that ran). The sign-off runs
ended as follows.

.. code-block:: text

   SIGNOFF PASS bullfinch: 30 passed; not applicable: frozen, antenna,
   levels, faults
   SIGNOFF PASS bullfinch-eco1: 31 passed; not applicable: antenna, levels,
   faults
   OPEN  frozen       12 of 13 items passed, 385 s
           fail layer/M1: 7 changes: _044406_ (VIA12 new at 41.391 120.267), ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bullfinch_compact-eco1 (not signed off): 30 passed; open:
   frozen; not applicable: antenna, levels, faults
   SIGNOFF PASS bullfinch_compact: 31 passed; not applicable: antenna,
   levels, faults

The own checks reported the lines below.

======================================  ==========  ==========  ==========
Check                                   1.0         1.4         1.5
======================================  ==========  ==========  ==========
four-state testbench runs               11          12          12
four-state reset of the final netlist   2           2           2
``scripts/check_clock_slew.sh``         6           6           6
``scripts/check_floorplan.py``          13          15          15
``scripts/check_pin_order.py``          3           3           3
``scripts/check_scan_shift.py``         18          18          18
``scripts/check_slvt_share.py``         1           1           1
``scripts/check_stall_path.sh``         8           8           8
``scripts/wrap_mutants.sh``             not run     not run     all caught
``scripts/mask_changes.py``             not run     not run     M1, M5 to M7, V4 to V6 held
======================================  ==========  ==========  ==========

The numbers are the passed items, and none failed. The floorplan check
has one item more than in ``runs/release_6.rst`` wherever the settings
name spare cells: the spare cells, four used on release 1.5 and none on
release 1.4. The figures of release 1.5 are those of
``runs/compact_eco_1.rst``.

2 Release bars
==============

``signoff run signoff/bullfinch_compact_eco1.toml --release`` then ran in
the same checkout, in 14 min 56 s. The release bars take no pending item,
so the M1 item fails it, and every other check passed:

.. code-block:: text

   FAIL  frozen       12 of 13 items passed, 330 s
           fail layer/M1: 7 changes: _044406_ (VIA12 new at 41.391 120.267), ...
   SIGNOFF FAIL bullfinch_compact-eco1 (not signed off): 30 passed; failed:
   frozen; not applicable: antenna, levels, faults

3 Not run
=========

The rest of ``make signoff`` (the own checks of release 1.1, and releases
1.2 and 1.3) was not run at this commit. Release 1.5 cannot pass
``--release`` while the frozen check reads its V1 landing pads as M1
changes.
