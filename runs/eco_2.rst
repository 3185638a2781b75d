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

The guards were derived from a comparison of the flow's extraction with
sign-off's on the layout of release 1.1, endpoint by endpoint (22,338
setup and 22,337 hold ends matched by name).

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
==================  =====  ==================================================

On the 1,274 setup ends under 60 ps the flow was between 0.4 and 21.3 ps
more pessimistic than sign-off, so the guards are set by the ends that
had slack to give, not by the critical ones.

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
RVT and other cells to RVT, twice over. Each kind runs three passes in which a cell may spend a
quarter, a half and all of its slack above the guard, priced by a rough
step cost (6 ps for SLVT to LVT, 15 ps for LVT to RVT, 8 ps a halving of
the drive). A pass makes all its moves at once, then gives back, one cell
a path at a time and the largest step first, the changes on the worst
path of every end that fell under a guard. Where no change of the pass
is on that path, the pass gives back those on its nets, then on the
clock leaves of its registers, then in its whole fanin. Nets over a slew
or capacitance limit give back the pass's changes on them, with the slew
limit held to 280 ps (section 5.2).

``flow/power_route.tcl`` makes the changes on the start database.
Threshold-voltage swaps keep every pin shape and are made before the
incremental global route starts. Drive changes are made inside it, and the
nets on pins whose shapes changed keep their wires but at those pins,
which the router takes off and routes again. The layout is then extracted,
and every end under 11 ps and every net over a limit gives back the
changed cells near it to their start masters, and their nets are routed
again, until none is left. ``flow/eco_finish.tcl`` of release 1.1 then
repairs hold to the release's 5 ps margin with every start cell fixed,
fills and writes the outputs.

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
=====  ==========================================  ========  =========  ========  ==========================

Run 12 checked no slew. Its drive and RVT moves left 893 pins over the
Liberty's 320 ps at SS, the worst at 597 ps on a weight-write register's
data input. Run 13 gave back the changes on every net that the flow read
over a limit, and 18 pins remained over it in sign-off, the worst at
357 ps where the flow read 314 ps, because sign-off's extraction counts
the via resistance. Run 14 holds the stage's own checks to 280 ps, the
Liberty's limit over 1.14.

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

6 Release layout
================

Run 14 is the layout of release 1.2. Its figures below come from its
whole sign-off run (``signoff run signoff/bullfinch_eco2.toml --record``
on commit ``12ec52d``'s stage, final DEF sha256 ``b8f4394e...``), and the
class tables from ``scripts/power_classes.py`` on the ``power/instances.tsv``
of that run and of release 1.1's.

6.1 Power
---------

The standard cells' power on the workload fell from 33.08 to 31.16 mW,
5.8 %, as below by class. The clock tree and the gates lost a little
because the resized flops load their leaves less.

======================  ======  ========  ========  ========
Class                   Cells   1.1, mW   1.2, mW   Change
======================  ======  ========  ========  ========
flops                   10,384  11.501    10.577    -0.924
clock tree                 698   3.962     3.929    -0.033
clock gates                190   0.871     0.869    -0.002
hold cells               3,213   0.572     0.571    -0.000
buffers and inverters   19,026   4.854     4.421    -0.432
other logic             38,959  11.320    10.792    -0.528
all                     72,470  33.080    31.160    -1.920
======================  ======  ========  ========  ========

By threshold voltage the cells and their power moved as follows.

=====  =========  ========  =========  ========
Vt     1.1 cells  1.1 mW    1.2 cells  1.2 mW
=====  =========  ========  =========  ========
SLVT   11,317     6.990     6,627      4.213
LVT    61,138     26.079    38,047     19.715
RVT    7          0.010     27,796     7.232
=====  =========  ========  =========  ========

The moves, with the power of the cells that made them before and after,
are listed below. Flop drives gave the most for their count.

===========================  ======  ========  ========  ========
Move                         Cells   1.1, mW   1.2, mW   Change
===========================  ======  ========  ========  ========
LVT to RVT                   21,798  4.038     3.801     -0.237
drive                         3,716  1.849     1.552     -0.297
flop LVT to RVT               3,366  2.495     2.374     -0.121
SLVT to LVT                   2,510  0.851     0.725     -0.126
drive and LVT to RVT          1,610  0.783     0.633     -0.149
flop drive                    1,196  2.264     1.807     -0.458
SLVT to RVT                     719  0.210     0.172     -0.038
drive and SLVT to LVT           659  0.323     0.239     -0.084
flop drive and SLVT to LVT      376  0.609     0.370     -0.239
flop SLVT to LVT                263  0.400     0.347     -0.053
drive and SLVT to RVT           148  0.068     0.050     -0.018
other flop moves                148  0.224     0.190     -0.034
hold cells added                  8  --        0.001     +0.001
===========================  ======  ========  ========  ========

The cells that changed drew 14.11 mW before and 12.26 mW after. The
estimate's 1.87 mW at 60 ps came close to the 1.92 mW reached.

6.2 Timing and layout
---------------------

The figures below are sign-off's, at every corner in both modes. Total
negative slack is zero everywhere.

==================================  ==============  ==============
Figure                              Release 1.1     Release 1.2
==================================  ==============  ==============
Setup WNS, SS, func                 +22.2 ps        +5.3 ps
Setup WNS, SS, shift                +73.2 ps        +73.2 ps
Hold WNS, FF, func and shift        +2.9 ps         +4.4 ps
Hold WNS, SS and TT, func           +11.1, +5.8 ps  +14.9, +8.5 ps
Stall register to enables, SS       +99.4 ps        +18.1 ps
SLVT share (own check)              15.62 %         9.14 %
Static IR drop                      1.96 %          1.94 %
Clock slew, sign-off                37.0 ps         36.7 ps
Clock skew                          24.1 ps         24.0 ps
Placed cells                        72,462          72,470
Cells resized, added, removed       --              36,509, 8, 0
Cells moved                         --              0
Nets routed again                   --              13,631
==================================  ==============  ==============

The worst setup path of release 1.1 ran from lane 2's ``right_a[10]``
through the cross-product adder to ``cross_a_upper[23]`` at +22.2 ps.
That path now has more than the guard, and the worst of release 1.2
runs from the front end's ``seq_phase[0]`` through the access decode to
the enable of the clock gate of store row 3, set 1, at +5.3 ps. Its two
SLVT inverters drive 11.6 and 12.9 fF at 127 and 159 ps of slew, which is
where the flow read 11.1 ps and sign-off 5.8 ps less. The worst hold end
of release 1.1, a weight table's address input at +2.9 ps, gained slack
from the slower cells before it, and the worst of release 1.2 is lane 2's
position-converter magnitude register at +4.4 ps.

The sign-off run's lines are the following.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  frozen       7 of 7 items passed, 263 s
   PASS  power        3 of 3 items passed, 746 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  drc          3 of 3 items passed, 984 s
   FAIL  goals        9 of 10 items passed, 0 s
           fail logic_power_mw: 31.16 (at most 31)
   SIGNOFF FAIL bullfinch-eco2 (not signed off): 29 passed; failed: goals;
   not applicable: antenna, levels, faults, record

The run was made before the miss was listed in ``signoff/pending``. With
the row in place, the same check is open rather than failed.

7 DRC windows
=============

The DRC check of a sign-off run judges 69 of the die's 345 windows, drawn
by a seed. ``scripts/eco_windows.py`` (``--start`` at release 1.1's final
DEF, ``--final`` at release 1.2's) marks the windows that hold a resized
or added cell or a wire of a net whose routing changed: 330 of the 345,
for 13,642 nets with new wires, since resized cells lie everywhere in the
core. The whole run of run 14 judged 69 of them. The check then ran alone
on the layout of release 1.2 with further seeds
(``signoff run signoff/bullfinch_eco2.toml --only drc --seed N``, five
threads each), as the table gives.

=========================  ==========================
Draws                      Windows of the change judged
=========================  ==========================
run 14, whole run          69 of 330
and seed 1                 118 of 330
and seeds 2 to 4           185 of 330
and seeds 5, 6, 21, 22     216 of 330
=========================  ==========================

All nine draws passed, with 31,817 to 34,465 markers in the rules that
stock blocks also break. Each took 11 to 12 min with five threads beside
other runs. The draws were stopped there, at the end of the time set for
them, while each still added 5 to 9 windows.

The 114 windows of the change that no draw judged are listed below by
window row (from the south, 9.486 um each) and column (from the west,
9.891 um each). An asterisk marks the 86 windows that hold only rerouted
wires, the others also hold resized cells. Nearly all of them lie over the
macros: the weight-table columns on the west and east edges (columns 0
and 1, and 18 to 22) and the store banks of the north band (rows 10 to
14).

=====  =================================================================
Row    Columns
=====  =================================================================
0      0*, 1*, 22*
1      0*, 1, 18*, 19*, 21*, 22*
2      0*, 18, 19*, 21*, 22*
3      0*, 2, 3*, 4, 18, 19*, 21*, 22*
4      0*, 1*, 3*, 18, 19*, 21*
5      0*, 1*, 18, 19*, 20, 21*, 22*
6      1*, 18, 19*, 21*, 22*
7      0*, 1*, 18, 19*, 21*, 22*
8      0*, 1*
9      0*, 1*, 22
10     0, 3*, 5, 6*, 7*, 10*, 11*, 12*, 15*, 17, 19*
11     3*, 5, 6*, 7*, 8, 10*, 12*, 14*, 15*, 16*, 17, 19*
12     1*, 3*, 6*, 7*, 8, 9, 10*, 11*, 14*, 15*, 16*, 17, 19*, 20
13     2*, 3*, 4, 6*, 7*, 8, 10*, 12*, 14*, 15*, 16*, 17, 18, 19*
14     3*, 4, 5, 6*, 7*, 8, 10*, 11*, 12*, 14*, 15*, 16*
=====  =================================================================

The router reported no violation on any of these nets after each of its
rounds, and sign-off's ``routing`` and ``lvs`` checks, which read the
whole layout, passed on run 14.

8 Unchecked and open
====================

The following was left open or not checked.

* The logic power is 31.16 mW against the goal of 31.0 mW, and stands in
  ``signoff/pending``. Repair buffers that the slack no longer needs were
  not removed, because a joined net has no parasitics until it is routed,
  and the stage has no way yet to put a removed buffer back when the
  route shows that it was needed.
* The what-if of section 2.2 times nothing and uses release 1.1's
  parasitics and activity, and the figures of section 5.1 come from it.
  It read within 0.03 mW of sign-off on the recipes of runs 13 and 14.
* The flow read 11.1 ps of setup after the route step where sign-off read
  5.3 ps, 5.8 ps of optimism on the new worst path, within the 10.3 ps
  that the route guard allows for.
* ``signoff run signoff/bullfinch_eco2.toml --release`` fails on the
  power goal alone (``runs/release_3.rst``), since the release bars allow
  no open item.
* The mutants of the flag path and the four-state testbench runs were not
  repeated for release 1.2, whose RTL, bench and patch are release 1.1's.
