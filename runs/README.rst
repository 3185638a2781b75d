..
   ===========================================================================
   README.rst
   Table of the layout runs
   ===========================================================================

==========================
Bullfinch layout runs
==========================

Each run below took the netlist named in its record through the stage
scripts of ``flow/`` with six threads. Timing is from the flow's own
reports (``build/bullfinch/reports``): setup at SS with the flow SDC (5 %
derates, 21 ps uncertainty, scan flops and clock gates in), hold at FF,
on estimated wires up to global routing and on the router's extraction of
the finished layout after it. These are not sign-off figures. Overflow is
that of the global route, DRC the router's own count after detailed
routing, and area the standard-cell area without fillers and taps against
the core.

The runs are listed below in the order in which they were made. Runs 1
to 4 are at three lanes, before the lane count was set to four.

=====  ===============  ============  ======  ======  =======  ==========  ===  ==============================
Run    Record           Reached       WNS ps  TNS ps  Hold ps  Overflow    DRC  Area
=====  ===============  ============  ======  ======  =======  ==========  ===  ==============================
1      place_route_1    global route  -18.1   -848.6  6.7      not logged  --   core 26,476 um2
2      place_route_1    detail route  9.1     0.0     5.7      not logged  5    core 26,476 um2
3      place_route_2    finish        10.8    0.0     6.8      not logged  0    cells 8,552 um2, 60,171 cells
4      place_route_2    finish        11.9    0.0     5.8      not logged  0    cells 8,517 um2, 59,145 cells
5      place_route_3    finish        -2.6    -3.8    3.2      0           0    core 30,435 um2
6      place_route_3    finish        13.0    0.0     -4.4     0           0    SLVT 31.6 % of cells
7      place_route_3    finish        21.9    0.0     6.0      0           0    cells 10,589 um2, 73,938 cells
8      place_route_4    finish        10.0    0.0     6.2      0           0    cells 10,832 um2, 76,685 cells
9      signoff_2        finish        17.7    0.0     5.8      0           0    76,208 cells, make at f3d6d63
10     place_route_5    finish        17.4    0.0     4.6      0           0    72,419 cells, make at 540d102
11     eco_1            ECO finish    17.4    0.0     5.0      not logged  0    72,462 cells, ECO on run 10
12     eco_2            ECO finish    11.1    0.0     5.2      not logged  0    72,467 cells, ECO 2 on run 11
13     eco_2            ECO finish    11.1    0.0     5.1      not logged  0    72,468 cells, ECO 2 on run 11
14     eco_2            ECO finish    11.1    0.0     5.1      not logged  0    72,470 cells, ECO 2 on run 11
15     eco_2            ECO finish    3.2     0.0     4.1      not logged  0    72,472 cells, ECO 2 on run 11
16     speed_grade      finish        10.7    0.0     5.0      0           0    75,932 cells, 625 ps, SLVT 37.4 %
17     speed_grade      finish        10.5    0.0     4.8      0           0    76,341 cells, 625 ps, SLVT 31.5 %
18     compact          finish        16.1    0.0     5.0      0           0    73,870 cells (828 spare), die 29,044 um2
19     compact          finish        16.9    0.0     4.7      0           0    1,008 spare cells, not signed off
20     compact          finish        9.7     0.0     5.1      0           0    74,940 cells (1,056 spare), make at 9b0403f
21     compact_eco_1    fix finish    9.7     0.0     5.1      not logged  0    74,940 cells, 4 spares used, 9 nets
22     macro_hold       finish        8.6     0.0     5.1      0           0    74,987 cells (1,056 spare), macro hold
=====  ===============  ============  ======  ======  =======  ==========  ===  ==============================

Runs 1 and 2 give the timing of the global route, the last stage that
they timed. Overflow was first logged from run 5 on. Runs 3 and 4 reached
GDS and a DRC-clean route, so their global routes had no overflow that
the router could not clear. The sign-off command's placement, grid,
macros, routing and DRC checks passed on runs 7 and 8, and its slack,
clocks, electrical, power and IR drop checks on run 8 (setup +16.1 ps at
SS, hold +6.0 ps at FF, 0.77 % drop). Its LVS check passed in the whole
run on run 8 (``signoff_1.rst``, 27 of 34 checks passed) and again in the
whole runs on run 9 (``signoff_2.rst``).
Run 9 is the first layout that ``make`` built from the committed files
alone, with the flow's gates in and the outline fixed, and the layout of
the second whole sign-off run (``signoff_2.rst``).
Run 10 repairs hold on the extracted routed layout in a stage of its own
(``place_route_5.rst``). It is the final layout of release 1.0: the whole
sign-off run of ``signoff_3.rst`` and the release run of ``release_1.rst``
were made on it. Run 11 is the functional ECO of release 1.1 on the
routed database of run 10 (``eco_1.rst``), with eight threads. Its global
route was incremental, on the nets that the ECO changed, and its log gives
no overflow figure. Runs 12 to 15 are the power recovery of release 1.2 on
the routed database of run 11 (``eco_2.rst``), with eight threads, each
with a whole sign-off run. The setup figure of runs 12 to 14 is that of
the route step's last extraction, held at 11 ps or more by that step.
Run 15 times the finished layout on OpenRCX's extraction, as sign-off
does, and holds setup at 3 ps or more after routing. Run 14 was the
layout of the first release run of 1.2 (``release_3.rst``), and run 15 is
the layout of release 1.2 (``release_4.rst``). Runs 16 and 17 are the
1.6 GHz grade of release 1.3, implemented anew from the RTL of release
1.1 at 625 ps in the outline of release 1.0 (``speed_grade.rst``), run 16
with six threads and run 17 with eight. Their timing is against the
grade's flow SDC. Run 16 broke the SLVT cap, and run 17, with the SLVT
recovery after each repair, is the layout of release 1.3.
Runs 18 to 20 are the compact derivative of release 1.4, the RTL of
release 1.1 laid out anew at 703 ps in 90 % of the die, with eight threads
(``compact.rst``). Their global routes after the tree ended with 2, 1
and 3 overflowing tracks and no gcell edge short of tracks, which the
column gives as 0, as for the runs before, and the router cleared them.
Run 18 passed
every check of its whole sign-off run but the first ``record``, runs 19
and 20 changed only the spare cells, and run 20 is the layout of release
1.4, of its release run (``release_6.rst``) and of CI at ``e802762``.
Run 21 is the metal-only fix of release 1.5 on run 20's final DEF, with
eight threads (``compact_eco_1.rst``). Its router took only the nine nets
of the fix, among the fixed wires of the others, with no global route
overflow to speak of and no violation, so the overflow column gives no
figure. Its timing is the flow's extraction of the whole layout, equal to
run 20's. Run 21 is the layout of release 1.5, of its release run
(``release_7.rst``) and of CI at ``f60f03e``.
Run 22 is release 1.6, the compact derivative laid out anew from the
frozen RTL with the three patches of ``eco/``, the last of which adds the
macro hold, with eight threads (``macro_hold.rst``). Its global route
after the tree ended with 3 overflowing tracks and no gcell edge short of
tracks, given as 0 as for runs 18 to 20, and the router cleared them.
Its first whole sign-off run passed, and it is the layout of release 1.6
and of CI from commit ``9a22053`` on.

CI (``.ci/run``) ran on a clean checkout of commit ``3bcb4c5`` with an
empty home folder, alone on the machine, and passed its 10 steps in
9 min 48 s. Its two chains ran side by side after the patched copy of the
sources: the layout of release 1.6 in 485 s and the function checks in
582 s. The wall time of each step is listed below. The final DEF came out
at its recorded sha256 (``669b8167``), built with eight threads, and the
build folder took 5.2 GB.

========================================  =====  ========================================  =====
Chain of the layout                       s      Chain of the function                     s
========================================  =====  ========================================  =====
flow through finish                       96     model tests of the patched sources        9
early sign-off                            137    sign-off of lock, design, bench,          236
                                                 coverage and mutants
floorplan check                           9      flag-path mutants                         236
equivalence                               19     wrap mutants                              101
macro hold check                          224
========================================  =====  ========================================  =====

CI passed again on a clean checkout of commit ``fa6392c``, alone, in
8 min 2 s (the layout chain in 386 s, the function chain in 479 s), with
the same final DEF.
The CI of commit ``fb8961b``, which built all six layouts of releases 1.0
to 1.5 in 29 steps, took 27 min 13 s on commit ``f60f03e`` and 28 min
55 s on ``c428fbe``, and the one before release 1.5, with 22 steps,
20 min 11 s on commit ``e802762``.

The floorplan and scan check, ``scripts/check_floorplan.py``, passes all
12 of its checks on run 8. Run on the small layout
``tests/cases/check_floorplan_bad.def`` (a square die, one macro without a
halo whose pins face the edge, three pins out of order, one on M8 and on
the north edge), it fails eight checks, stops where no flop samples
core_rst_n, and exits with 1. On the grade's run 17 it passes 14 items,
the die, the core and the pins of release 1.0's final DEF among them, and
reports the starting utilization (62.92 %). Given that small layout as
the reference instead (``--outline-of``), it fails the die, core and pin
items and exits with 1.
On the derivative's run 20, with the derivative's settings, it passes 14
items, the die area of 29,043.5 um2 against the ceiling of 29,134 um2 and
the 88 spare flops outside the chains among them. With a ceiling of
29,000 um2 the die area fails, and read with the block's settings, which
name no spare prefix, the flops outside the chains fail (69 of run 18),
each time with exit status 1.
On run 22 it passes 15 items, the 88 spare flops and the four flops that
the settings keep out of the chains (``scan_exempt``) among them. Read
with settings whose ``scan_exempt`` names ``u_nothing.*`` in place of
``u_macro_hold.*``, it fails the flops outside the chains, on the hold's
two flops and on the pattern that matches nothing, and exits with 1.
