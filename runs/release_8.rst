..
   ===========================================================================
   release_8.rst
   Release run of Bullfinch 1.6, the macro hold
   ===========================================================================

=============================================
Release run of Bullfinch 1.6, the macro hold
=============================================

1 Run
=====

Commit ``fa6392c`` was cloned into an empty folder beside a copy of the
locked limits, and CI (``.ci/run``) ran there first with an empty home
folder and passed its 10 steps in 8 min 2 s (``runs/README.rst``). It
built run 22 to its recorded final DEF (sha256 ``669b8167...``) with
eight threads. ``make signoff THREADS=8`` then ran in the same checkout,
with the same empty home folder. It kept the layout that CI had built,
wrote the hand-off views, and ran the sign-off command, the four-state
testbench runs, the four-state reset, the eight own checks and the two
mutant scripts, in 23 min 45 s, and exited with 0.

The views that the hand-off target wrote equal their committed copies
(check ``rebuilt``). The sign-off run ended as follows. The ``faults``
check planted ``tests/cases/macro_hold_removed.patch`` in a copy of the
project, and the bench's scan run failed on it with 28 errors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 315 s
   PASS  rtl          7 of 7 items passed, 504 s
   PASS  faults       1 of 1 items passed, 57 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_vertices_per_kcycle=669 bench_eval_latency_cycles=23 bench_cycles=628
   synth_cells=63247 die_area_um2=29043 core_area_um2=27211 cell_area_um2=10982
   wire_length_um=4.298e+05 power_mw=70.69 period_ns=0.703 setup_slack_ns=0.026502
   hold_slack_ns=0.001427 timed_endpoints=44656 exceptions=6 excepted_endpoints=4
   max_delays_ns=0.15
   SIGNOFF PASS bullfinch_compact: 31 passed; not applicable: frozen, antenna,
   levels

The same target had run once before on a clean checkout of commit
``3bcb4c5``, before the fault entry, the record of release 1.6's figures
and some documents, with CI in 9 min 48 s and ``make signoff`` in
22 min 19 s. It gave the same figures and passed every check, with
``faults`` not applicable (30 passed).

The own checks reported the lines below.

======================================  ===============================================
Check                                   Result
======================================  ===============================================
four-state testbench runs               12 passed, 0 failed
four-state reset of the final netlist   2 passed, 0 failed
``scripts/check_clock_slew.sh``         6 passed, 49.1 ps worst at SS
``scripts/check_floorplan.py``          15 passed
``scripts/check_macro_hold.py``         2 passed, 0 words changed in either scenario
``scripts/check_pin_order.py``          3 passed
``scripts/check_scan_shift.py``         18 passed
``scripts/check_slvt_share.py``         1 passed, 19.02 %
``scripts/check_stall_path.sh``         8 passed, 15.2 ps least (hold at FF)
``scripts/flag_mutants.sh``             14 of 14 caught
``scripts/wrap_mutants.sh``             6 of 6 caught
======================================  ===============================================

The figures equal those of the first sign-off run on run 22
(``runs/macro_hold.rst``), which ran on the same layout before the bench
gained its scan trials. With the trials in, sign-off's mutant draw set
aside three mutants of all modules and two of control logic as changing
only scan mode or a macro's idle pins, against five and three before, and
caught the redrawn ones. The four survivors of all modules and three of
control logic are valid bits set or left set during reset and a table's
read_done stuck, of the kinds that ``doc/verification.rst`` section 8.1
lists with the reason why no port sequence shows them.

2 Earlier releases
==================

Releases 1.0 to 1.5 were not run again at this commit. Their make
targets and sign-off runs are those of commit ``fb8961b``, whose release
runs are ``runs/release_6.rst`` and ``runs/release_7.rst``. Before the
build of this commit, that commit's ``make`` rebuilt releases 1.4 and 1.5
on this machine to their recorded final DEFs (``888dabcd...`` and
``3de7dbf1...``), and ``signoff run signoff/bullfinch_compact_eco1.toml
--only frozen`` ran once more on release 1.5 with the command of version
1.6d. It passed 12 of the 13 items of ``frozen`` and failed the M1 item
as before, on the seven nets that land new V1 vias, so that row of
``signoff/pending`` stands. ``scripts/check_macro_hold.py`` failed on
release 1.5's final netlist, in both scenarios (``runs/macro_hold.rst``
section 1).

3 Not run
=========

The 102 DRC windows that the eleven draws of ``runs/macro_hold.rst``
section 6 did not reach were not judged. No other item of the release was left out.
