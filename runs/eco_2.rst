..
   ===========================================================================
   eco_2.rst
   Power recovery of release 1.2 on the layout of release 1.1
   ===========================================================================

==============================================
ECO 2: power recovery on release 1.1
==============================================

1 Change
========

Release 1.2 is release 1.1 with smaller drives and higher threshold
voltages on the cells that have slack at the slow corner. The function,
the testbench and every limit are those of release 1.1. No cell is added
but hold cells, none is removed or moved, and the clock tree, the clock
gates, the macros, the hold cells and the port buffers stay as they are.

The change was made on the routed database of release 1.1 (run 11, final
DEF sha256 ``f71909dc...``), which ``make`` still builds unchanged from
release 1.0 and ``eco/orientation_flag.patch``. The stages are listed
below, each with its output in ``build/eco2``.

============  ===============================  =============================================
Stage         Script                           Output
============  ===============================  =============================================
eco2_resize   ``flow/power_recovery.tcl``      ``power_changes.tsv``, ``7_1_power_resize.odb``
eco2_route    ``flow/power_route.tcl``         ``6_1_eco_route.odb``, ``reports/6_1_eco_route_resized.rpt``
eco2_finish   ``flow/eco_finish.tcl``          ``6_final.odb``, ``.def``, ``.v``
eco2_handoff  the release's view scripts       ``handoff/``
============  ===============================  =============================================

2 Estimate
==========

2.1 Start
---------

The power of release 1.1 was measured by its own sign-off run (the
workload at TT, mode func, run of ``runs/release_2.rst``): 70.52 mW, of
which the macros draw 37.45 mW and the standard cells 33.08 mW. The
standard cells split by class as below (``scripts/power_classes.py`` on
that run's ``power/instances.tsv``).

======================  ======  ========
Class                   Cells   Power mW
======================  ======  ========
flops                   10,384  11.501
clock tree                 698   3.962
clock gates                190   0.871
hold cells               3,210   0.572
buffers and inverters   19,026   4.854
other logic             38,959  11.320
all                     72,467  33.080
======================  ======  ========

Leakage of all standard cells is 0.24 mW at TT, so the power to recover
is dynamic. The clock tree, the clock gates and the hold cells (5.4 mW)
are not touched, which leaves 27.7 mW to work on. The target of 31.0 mW
asks for 2.08 mW of it, 7.5 %.

2.2 What each move can give
---------------------------

Each class of move was priced before the first run by swapping every
candidate cell of the class in OpenSTA, on the TT parasitics and the
workload's pin activities of release 1.1's sign-off run, and reading the
power of the standard cells again. The same swaps were then limited to
the cells whose worst setup slack at the slow corner, on the flow's own
extraction, was at least 30, 60 or 100 ps. Classes overlap (a downsized
cell may also change its threshold voltage), so the rows do not add up
exactly.

==========================  ======  =========  =========  =========  =========
Move                        Cells   All, mW    >= 30 ps   >= 60 ps   >= 100 ps
==========================  ======  =========  =========  =========  =========
flop drive to x1             2,234  0.948      0.797      0.414      0.105
flop SLVT to LVT             1,272  0.403      0.327      0.144      0.025
flop LVT to RVT              9,112  0.504      0.498      0.433      0.316
buffer, inverter drive       5,706  0.540      0.504      0.119      0.017
other logic drive            3,684  0.263      0.241      0.112      0.065
logic SLVT to LVT            9,906  0.557      0.494      0.175      0.020
logic LVT to RVT            48,079  0.879      0.818      0.476      0.257
==========================  ======  =========  =========  =========  =========

A move costs a path 4 to 16 ps at the slow corner, and a path of 15 to 25
cells shares its slack among all of them, so a cell with 30 ps of its own
can rarely take a full step. The cells at 60 ps and more give 1.87 mW
(31.2 mW), and those at 30 ps and more 3.68 mW. The estimate therefore
put the result near 31.2 mW and the target of 31.0 mW at the edge of
reach, below it only if most cells between 30 and 60 ps could move. RVT
was found worth taking: its gain in the table is internal energy on the
workload, since the leakage of all cells is 0.24 mW.

2.3 Goals
---------

The goals of ``signoff/bullfinch_eco2.toml`` follow from the estimate.
Cells resized are bounded at 45,000, about the cells with 30 ps or more.
Nets routed again are bounded at 16,000: the drive moves at 30 ps and
more are 10,842 cells with about 1.5 nets each whose pin shapes change,
as threshold-voltage swaps keep every pin. Cells added are bounded at 60,
for hold cells, and cells removed at 0.

3 Guards
========

3.1 Router's extraction, runs 12 to 14
--------------------------------------

The first three runs planned and checked the moves on the router's own
extraction. Their guards were derived from a comparison of that
extraction with sign-off's on the layout of release 1.1, endpoint by
endpoint (22,338 setup and 22,337 hold ends matched by name).

==================  =====  ==================================================
Guard               ps     Basis
==================  =====  ==================================================
setup, planning     15     the flow was at most 10.3 ps more optimistic than
                           sign-off at any end (99.9th percentile 5.7 ps), plus
                           about 5 ps for the nets that are routed again
setup, after route  11     the same 10.3 ps, rounded up, on the route's own
                           extraction
setup tolerance     0.5    the delay that resized flops give their clock leaf
hold                10.5   sign-off's +2.9 ps plus the flow's largest hold
                           optimism, 7.6 ps, at ends under 20 ps
hold tolerance      1.0    the shift of the port budgets when the mean clock
                           arrival moves with the flops' clock pins
slew                280    the Liberty's 320 ps over 1.14 (section 5.2)
==================  =====  ==================================================

On the 1,274 setup ends under 60 ps the flow was between 0.4 and 21.3 ps
more pessimistic than sign-off, so the guards were set by the ends that
had slack to give, not by the critical ones.

3.2 Sign-off extraction, run 15
-------------------------------

The router's extraction is not OpenRCX, which sign-off runs on the final
DEF. The hand-off SPEF of release 1.1, made by OpenRCX from its DEF with
the kit's rules and via resistance, equals the SPEF of release 1.1's
sign-off run apart from the date line. Timed with it in the stage's own
session (flow SDC, slow and fast corner loaded together, parasitics read
after the constraints), the layout of release 1.1 gave sign-off's worst
setup slack, +22.2 ps, and the per-end differences below.

============================  ==================  ==================
Ends, flow minus sign-off     Setup, SS           Hold, FF
============================  ==================  ==================
all ends, range               -28.3 to +0.71 ps   -14.2 to +2.08 ps
all ends, 5th to 95th pct.    -1.77 to +0.03 ps   -5.64 to +0.05 ps
register inputs, most         within 0.1 ps       within 0.06 ps
command input registers       --                  -2.36 ps
SRAM inputs                   --                  +0.7 to +2.08 ps
output ports                  -28 ps              -14 ps
============================  ==================  ==================

What remains is the session, not the extraction. The flow fixes the port
budgets at the mean clock arrival when it reads the constraints, while
sign-off reads them after its parasitics, and the macros' typical views
serve both corners of one session. Run 15 therefore plans and checks on
OpenRCX, and its guards hold only what the nets routed again and the
finish step may cost.

==================  =====  ==================================================
Guard               ps     Basis
==================  =====  ==================================================
setup, planning     8      the route guard plus 5 ps, the most that routing
                           again took from an end between plan and route in
                           run 14
setup, after route  3      the flow's largest setup optimism, 0.71 ps, and the
                           hold cells and fill of the finish step
setup tolerance     0.5    as before
hold guard          6      the floor plus the tolerance
hold floor          5      sign-off's +2.9 ps of release 1.1 plus the largest
                           hold optimism, 2.08 ps at an SRAM input; an end
                           that starts under it may lose nothing
hold tolerance      1.0    as before
port tolerance      2.0    paths from input ports or to output ports, which
                           the flow reads 2.4 ps (hold) to 28 ps (setup) more
                           pessimistic than sign-off; they take this in place
                           of the setup tolerance and the hold floor
slew                300    the Liberty's 320 ps less a margin for the nets
                           of the finish step's hold cells
==================  =====  ==================================================

4 Stage
=======

``flow/power_recovery.tcl`` reads the start database with its extraction
at both corners. It takes the fill out, so that a cell may use the free
sites to its right, and fixes every driver of a clock net, the macros, the
hold cells, the port buffers, the ties, the physical cells, and the cells
between the command and vertex ports and their registers. A choice of
a cell is a master of the same function, no stronger, on no lower
threshold voltage, and no wider than the cell and its free sites, so that
no cell moves. Flops keep their names and their scan pins.

Moves go by kind, in the order of the power that they save for each ps
of slack (section 2.2): flop drives, other drives, SLVT to LVT, flops to
RVT and other cells to RVT, twice over. Each kind runs three passes in
which a cell may spend a quarter, a half and all of its slack above the
guard, priced by a rough step cost (6 ps for SLVT to LVT, 15 ps for LVT
to RVT, 8 ps a halving of the drive). A pass makes all its moves at once,
then gives back, one cell a path at a time and the largest step first,
the changes on the worst path of every end that fell under a guard. Where
no change of the pass is on that path, the pass gives back those on its
nets, then on the clock leaves of its registers, then in its whole fanin.
Nets over the slew or capacitance limit give back the pass's changes on
them.

``flow/power_route.tcl`` makes the changes on the start database.
Threshold-voltage swaps keep every pin shape and are made before the
incremental global route starts. Drive changes are made inside it, and the
nets on pins whose shapes changed keep their wires but at those pins,
which the router takes off and routes again. The layout is then extracted,
and every end under the route guard, every hold end under its floor and
every net over a limit gives back the changed cells near it to their
start masters, and their nets are routed again, until none is left.
``flow/eco_finish.tcl`` of release 1.1 then repairs hold to the release's
5 ps margin with every start cell fixed, fills and writes the outputs.

In run 15 both steps read OpenRCX's extraction. The resize step reads the
hand-off SPEF of release 1.1, and the route step writes its layout as DEF
after each detailed route, extracts it with ``flow/power_rcx.tcl`` and
reads the SPEF back (``flow/power_extraction.tcl``). The finish step
repairs hold on the router's extraction, as release 1.1 did, and times the
final layout and applies its gates on OpenRCX's.

5 Runs
======

5.1 Before the stage
--------------------

The router's own power recovery was tried first on the routed, extracted
database of release 1.1, with the guard as setup margin and cell moves,
pin swaps and logic rebuilding off. It changed no cell, also with slack
spent on area and power. OpenROAD's power recovery on the DEF crashed in
its global router without a global route, and after one it ran 468 s,
stopped after 500 tries that broke setup, and left 101 flops resized at
6.1 ps of flow setup slack, under its margin (``tools/README.rst``
section 7). The stage therefore sizes cells with its own script on the
router's timer.

Its first form gave back every changed cell on a path at once and kept
25,164 changes, for 32.45 mW in the what-if of section 2.2 on the start's
parasitics. Giving back one cell a path at a time, the largest step first,
kept 37,466 changes for 31.22 mW. Slew merging at gates made ends lose
slack with no change on their paths, which the wider reaches of section 4
cover. The first route destroyed the wires of the 9,877 nets whose pins
changed: after routing they were up to 25 ps slower, 1,551 ends lay under
11 ps and the worst at -8.8 ps in the flow. Keeping those wires but at the
changed pins left 25 ends under 11 ps, the worst at 5.3 ps.

5.2 Layout runs
---------------

The runs below went through the whole stage and a whole sign-off run.
Power is sign-off's ``power_mw - macro_power_mw`` on the workload; slack
is sign-off's at SS (setup) and FF (hold), in mode func.

=====  ==========================================  ========  =========  ========  ==========================
Run    Recipe                                      Logic mW  Setup ps   Hold ps   Sign-off
=====  ==========================================  ========  =========  ========  ==========================
12     guard 15 ps, kinds flop, SLVT to LVT,       31.285    +6.2       +3.8      electrical: 893 pins over
       drive, RVT, one cell a path given back                                     the slew limit at SS
13     kinds by power for each ps of slack, and    31.165    +4.8       +3.6      electrical: 18 pins over
       nets over a slew or capacitance limit                                      the slew limit at SS
       given back
14     slew limit of the stage 280 ps, interface   31.160    +5.3       +4.4      goals: logic power alone
       cells fixed, flops to RVT before logic                                     over its bound
15     run 14 planned and checked on OpenRCX,      30.843    +3.7       +3.6      all checks passed but
       guards of section 3.2                                                      rebuilt and the stale
                                                                                  pending row
=====  ==========================================  ========  =========  ========  ==========================

Run 12 checked no slew. Its drive and RVT moves left 893 pins over the
Liberty's 320 ps at SS, the worst at 597 ps on a weight-write register's
data input. Run 13 gave back the changes on every net that the flow read
over a limit, and 18 pins remained over it in sign-off, the worst at
357 ps where the flow read 314 ps. Run 14 held the stage's own checks to
280 ps, the Liberty's limit over 1.14. The record of run 13 put the
difference down to via resistance, but the router's extraction has the
kit's via resistance too. The difference is that the router's extraction
is not OpenRCX (section 3.2).

Run 14 also fixes the cells between the command and vertex ports and their
registers, so that the block's boundary timing is that of release 1.1.
In run 13 the vertex output registers had become SDFHx1 RVT flops, and
the clock-to-output tables of the Liberty view grew by up to 119 ps at the
largest clock slew and load. Fixing these cells cost 0.06 mW in the
what-if. Flops to RVT became a kind of their own, ahead of the other
cells' RVT moves, since a flop saves about three times the power of a
gate for the same step (section 2.2). That gained 0.07 mW in the what-if.

Two other recipes were taken through the route step and priced by the
what-if, but not signed off. A planning guard of 12 ps, with and without
cheaper step costs, gave 31.65 and 31.74 mW, because more ends fell under
the guards and whole passes were given back. Freeing the hold cells and
port buffers for RVT gave 0.008 mW.

5.3 Run 15
----------

All three recipes were held back by the 10 ps that the router's
extraction could read over sign-off's, which the guards of section 3.1
had to allow at every end. On release 1.1 the stage's session read
sign-off's slack at every register input within 0.1 ps once it read
OpenRCX's parasitics (section 3.2), so run 15 keeps the recipe of run 14
and changes only the extraction and the guards that rested on it.

The first try of run 15 applied the hold floor to every end. The command
input registers (``u_front_end.head_data[83]`` and four more) start at
2.5 to 3.3 ps in the flow, under the floor, and lost up to 0.6 ps in each
flop pass through the clock arrival, which no change near them could give
back, so 11 of the 12 flop passes were given back whole. Port paths
therefore take a tolerance of their own (section 3.2). The planning step
then kept 38,366 changes, for 30.82 mW in the what-if of section 2.2. The
route step found one setup end under 3 ps (1.2 ps) and one hold end under
its floor in its first round, gave back 51 cells, and was clean in the
second. The finish step added 10 hold cells and read +3.2 ps of setup and
+4.1 ps of hold on OpenRCX. Its first form timed the final layout on the
router's extraction, which read -9.4 ps at SS and stopped the build, so
it now times on OpenRCX too.

Sign-off read 30.843 mW of logic power, +3.7 ps of setup at SS and +3.6 ps
of hold at FF. The run failed two checks that do not judge the layout:
``rebuilt``, because ``handoff/1.2/`` still held the views of run 14, and
``goals``, because ``signoff/pending`` still listed the power goal that
now passes. Both were mended for the release run (section 6).

6 Release layout
================

Run 15 is the layout of release 1.2 (final DEF sha256 ``c594dbb5...``).
Its figures below come from its whole sign-off run (``signoff run
signoff/bullfinch_eco2.toml --record`` on the stage of commit
``e700119``), the release run of ``runs/release_4.rst`` gave the same
figures, and the class tables come from ``scripts/power_classes.py`` on
the ``power/instances.tsv`` of that run and of release 1.1's. Run 14,
the layout of the first release run of 1.2 (``runs/release_3.rst``), is
given beside it.

6.1 Power
---------

The standard cells' power on the workload fell from 33.08 to 30.84 mW,
6.8 %, as below by class. The clock tree and the gates lost a little
because the resized flops load their leaves less.

======================  ======  ========  ========  ========  ========
Class                   Cells   1.1, mW   Run 14    Run 15    Change
======================  ======  ========  ========  ========  ========
flops                   10,384  11.501    10.577    10.275    -1.226
clock tree                 698   3.962     3.929     3.919    -0.043
clock gates                190   0.871     0.869     0.868    -0.003
hold cells               3,215   0.572     0.571     0.571    -0.001
buffers and inverters   19,026   4.854     4.421     4.404    -0.450
other logic             38,959  11.320    10.792    10.806    -0.515
all                     72,472  33.080    31.160    30.843    -2.237
======================  ======  ========  ========  ========  ========

By threshold voltage the cells and their power moved as follows.

=====  =========  ========  =========  ========
Vt     1.1 cells  1.1 mW    1.2 cells  1.2 mW
=====  =========  ========  =========  ========
SLVT   11,317     6.990     6,480      3.813
LVT    61,138     26.079    36,700     19.309
RVT    7          0.010     29,292     7.720
=====  =========  ========  =========  ========

The moves, with the power of the cells that made them before and after,
are listed below. Flop drives gave the most for their count, and most of
the gain over run 14 (0.30 mW of 0.32 mW) came from flops.

===========================  ======  ========  ========  ========
Move                         Cells   1.1, mW   1.2, mW   Change
===========================  ======  ========  ========  ========
LVT to RVT                   23,126  4.316     4.059     -0.257
drive                         3,742  1.977     1.666     -0.310
flop LVT to RVT               3,471  2.669     2.541     -0.128
SLVT to LVT                   2,383  0.778     0.661     -0.117
drive and LVT to RVT          1,693  0.804     0.652     -0.152
flop drive                    1,289  2.540     2.006     -0.534
drive and SLVT to LVT           750  0.312     0.232     -0.080
SLVT to RVT                     685  0.194     0.161     -0.033
flop drive and SLVT to LVT      585  1.041     0.605     -0.435
flop SLVT to LVT                281  0.421     0.365     -0.056
other flop moves                170  0.304     0.251     -0.054
drive and SLVT to RVT           140  0.061     0.046     -0.015
hold cells added                 10  --        0.001     +0.001
===========================  ======  ========  ========  ========

The what-if of section 2.2 on the route step's changes read 30.848 mW,
within 0.005 mW of sign-off.

6.2 Timing and layout
---------------------

The figures below are sign-off's, at every corner in both modes, but the
stall path and the SLVT share, which come from the own checks of
``doc/checks.rst`` on the final DEF and its OpenRCX extraction. Total
negative slack is zero everywhere.

==================================  ==============  ==============  ==============
Figure                              Release 1.1     Run 14          Run 15
==================================  ==============  ==============  ==============
Setup WNS, SS, func                 +22.2 ps        +5.3 ps         +3.7 ps
Setup WNS, SS, shift                +73.2 ps        +73.2 ps        +73.2 ps
Hold WNS, FF, func and shift        +2.9 ps         +4.4 ps         +3.6 ps
Hold WNS, SS and TT, func           +11.1, +5.8 ps  +14.9, +8.5 ps  +17.5, +9.5 ps
Stall register to enables, SS       +99.4 ps        +18.1 ps        +7.5 ps
SLVT share (own check)              15.62 %         9.14 %          8.94 %
Static IR drop                      1.96 %          1.94 %          1.94 %
Clock slew, sign-off                37.0 ps         36.7 ps         36.8 ps
Clock skew                          24.1 ps         24.0 ps         24.2 ps
Placed cells                        72,462          72,470          72,472
Cells resized, added, removed       --              36,509, 8, 0    38,315, 10, 0
Cells moved                         --              0               0
Nets routed again                   --              13,631          14,826
==================================  ==============  ==============  ==============

The worst setup path of release 1.1 ran from lane 2's ``right_a[10]``
through the cross-product adder to ``cross_a_upper[23]`` at +22.2 ps.
The worst of run 15 runs from the row stage's ``delay_phase[2][0]``
through the weight-select buffers and the row adder to
``u_row_stage.upper[3][3][15]`` at +3.7 ps, and the flow read it at
+3.2 ps. The worst hold end of release 1.1, a weight table's address
input at +2.9 ps, gained slack from the slower cells before it. The
worst of run 15 is the command input register ``u_front_end.head_data[83]``
at +3.6 ps, which had +4.85 ps in release 1.1. Its data path from
``cmd_data[83]`` was kept, and it lost 1.25 ps through the clock
arrival, which the flow reads with the port budget fixed and sign-off
with the budget taken from the final mean arrival (finding R-1 of
``doc/design_review.rst``).

The sign-off run's lines are the following.

.. code-block:: text

   FAIL  rebuilt      0 of 6 items passed, 1 s
           fail handoff/1.2/bullfinch.lef: differs from build/eco2/handoff/bullfinch.lef
   PASS  electrical   13 of 13 items passed, 269 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  frozen       7 of 7 items passed, 338 s
   PASS  power        3 of 3 items passed, 698 s
   PASS  ir           2 of 2 items passed, 852 s
   PASS  drc          3 of 3 items passed, 877 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail pending/logic_power_mw: nothing fails under the pending row
           bullfinch-eco2:goals:logic_power_mw: remove the row
   figures: ... setup_slack_ns=0.003701 hold_slack_ns=0.003605 logic_power_mw=30.843

The views were copied into ``handoff/1.2/`` and the row was taken out of
``signoff/pending`` before the release run.

7 DRC windows
=============

The DRC check of a sign-off run judges 69 of the die's 345 windows, drawn
by a seed. ``scripts/eco_windows.py`` (``--start`` at release 1.1's final
DEF, ``--final`` at release 1.2's) marks the windows that hold a resized
or added cell or a wire of a net whose routing changed: 330 of the 345 on
run 15, for 14,835 nets with new wires, since resized cells lie
everywhere in the core. The whole sign-off run of run 15 judged 69 of
them. The check then ran alone on the layout of run 15 with 30 further
seeds (``signoff run signoff/bullfinch_eco2.toml --only drc --seed N -j
4``, seeds 1 to 16, 101 to 107 and 201 to 207, three at a time), as the
table gives.

=========================  ============================
Draws                      Windows of the change judged
=========================  ============================
run 15, whole run          69 of 330
and seeds 1 to 4           185 of 330
and seeds 5 to 10          218 of 330
and seeds 11 to 16         237 of 330
and seeds 101 to 107       245 of 330
and seeds 201 to 207       255 of 330
=========================  ============================

All 31 draws passed, with 32,644 to 35,488 markers in the rules that
stock blocks also break. Each took 10 to 19 min on four threads. The
draws favour windows with many cells: of the 107 windows whose area
holds no standard-cell origin, because a macro covers them, 9 had been
drawn after seven draws, against 137 of the 140 windows with 300 cells or
more. The last 14 draws added 1.3 windows each, so the draws were
stopped there.

The 75 windows of the change that no draw judged are listed below by
window row (from the south, 9.486 um each) and column (from the west,
9.891 um each). An asterisk marks the 64 windows that hold only rerouted
wires, the others also hold resized cells. Nearly all of them lie over the
macros: the weight-table columns on the west and east edges (columns 0
and 1, and 18 to 22) and the store banks of the north band (rows 10 to
14).

=====  =================================================================
Row    Columns
=====  =================================================================
0      0*, 1*
1      0*, 19*, 22*
2      0*, 19*, 21*, 22*
3      0*, 4, 18, 19*, 21*, 22*
4      0*, 1*, 19*, 21*
5      0*, 1*, 18, 19*, 21*, 22*
6      1*, 22*
7      0*, 1*, 21*, 22*
8      0*, 1*
9      1*
10     0, 8, 10*, 11*
11     3*, 6*, 7*, 8, 12*, 14*, 15*, 16*, 19*
12     1*, 3*, 6*, 7*, 8, 10*, 11*, 14*, 15*
13     2*, 6*, 7*, 8, 12*, 14*, 15*, 16*, 17, 19*
14     3*, 5, 6*, 7*, 8, 10*, 12*, 15*, 16*
=====  =================================================================

The router reported no violation on any of these nets after each of its
rounds, and sign-off's ``routing`` and ``lvs`` checks, which read the
whole layout, passed on run 15 and in the release run.

8 Unchecked and open
====================

The following was left open or not checked.

* Repair buffers that the slack no longer needs were not removed, because
  a joined net has no parasitics until it is routed, and the stage has no
  way to put a removed buffer back when the route shows that it was
  needed. The goal was met without them.
* The what-if of section 2.2 times nothing and uses release 1.1's
  parasitics and activity, and the figures of section 5.1 come from it.
  It read within 0.03 mW of sign-off on the recipes of runs 13 and 14,
  and within 0.005 mW on run 15.
* The flow read +3.2 ps of setup after the finish step where sign-off read
  +3.7 ps, and +4.1 ps of hold where sign-off read +3.6 ps at a command
  input register, whose port budget the flow fixes when it reads the
  constraints (``doc/design_review.rst`` finding R-1).
* The finish step still repairs hold on the router's extraction, as in
  release 1.1. Its 10 hold cells are judged by the OpenRCX timing that
  follows and by sign-off, not by the route step's guards.
* The mutants of the flag path and the four-state testbench runs were not
  repeated for release 1.2, whose RTL, bench and patch are release 1.1's.
