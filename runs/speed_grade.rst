..
   ===========================================================================
   speed_grade.rst
   The 1.6 GHz grade: estimate, layout runs and sign-off
   ===========================================================================

=================================
1.6 GHz speed grade, release 1.3
=================================

The grade ``bullfinch_1600`` is the RTL of release 1.1 implemented anew at
625 ps in the outline, pins and macro places of release 1.0
(``doc/specification.rst`` section 13). Its flow is that of release 1.0,
run by ``make grade-finish`` on ``build/bullfinch_1600`` with the settings
of ``flow/settings_1600.tcl`` and the constraints of
``constraints/bullfinch_1600/``. Two layout runs were made. The first
met timing and broke the SLVT cap, and the second, with a recovery step
for SLVT, met every target and is the layout of release 1.3. No RTL
change was needed, so ``eco/speed_grade.patch`` does not exist.

1 Estimate
==========

Before the first layout the patched RTL of release 1.1 was synthesized at
625 ps and placed in the floorplan of release 1.0 by the stage scripts,
with ideal clocks, placement parasitics and the derates of the grade's
flow SDC, at SS. ``scripts/report_unit_slack.tcl`` gave the worst setup
slack of each unit after slew and capacitance buffering alone (before
repair) and after the placement stage's setup repair (after repair).
Four variants were placed, and their figures are given below.

========================================  =======  ======  =============  ============  ======
Synthesis and repair                      Cells    SLVT    Before repair  After repair  SLVT
========================================  =======  ======  =============  ============  ======
medium effort, repair without Vt swap     66,294   29.0 %  -85.8 ps       -22.7 ps      21.7 %
medium effort, Vt swap, 20 ps margin      66,294   29.0 %  -85.8 ps       +5.9 ps       35.7 %
high effort, Vt swap, 20 ps margin        65,217   23.5 %  -74.7 ps       +10.0 ps      33.8 %
high effort, SLVT priced at 0.3           66,982   9.6 %   -87.4 ps       +7.6 ps       31.9 %
========================================  =======  ======  =============  ============  ======

Cells are those of the synthesized netlist, and the first SLVT column is
its share there. The last column is the share of the placed standard
cells after repair. Without threshold swaps the repair stopped 22.7 ps
short on 151 endpoints, 150 in the lanes and one in the row stage. With
them every variant closed at the placement, and the high effort of
synthesis, which builds at medium as well and keeps the faster netlist,
closed with the most slack, and with fewer SLVT cells than the medium
effort. A higher SLVT price in synthesis cut its SLVT cells to 9.6 %, but
repair then swapped nearly as many and closed with less slack. The high
effort was taken for the grade, with the SLVT price of the 1.422 GHz
block.

The table below gives each unit of that netlist in the grade's own
placement (run 17), whose repair then also takes SLVT cells back to
LVT down to 32 % (section 2). The endpoints are register data pins, macro
inputs and clock-gate enables.

=================  ==============  ===========  ==============  ===========
Unit               Before repair   Ends < 0     After repair    Ends < 0
=================  ==============  ===========  ==============  ===========
u_front_end        -40.3 ps        8            +43.6 ps        0
u_store            -56.6 ps        7            +15.0 ps        0
u_row_stage        -57.9 ps        52           +18.7 ps        0
g_lane[0]          -74.7 ps        33           +10.0 ps        0
g_lane[1]          -37.8 ps        47           +10.2 ps        0
g_lane[2]          -19.6 ps        28           +15.7 ps        0
g_lane[3]          -45.9 ps        105          +10.3 ps        0
u_vertex_output    +56.9 ps        0            +35.1 ps        0
=================  ==============  ===========  ==============  ===========

Before repair 70,042 standard cells were placed, 24.44 % of them SLVT,
and the total negative slack was -3,296 ps. The repair added 602 cells
and ended at +10.0 ps. The starting utilization of the grade is 62.92 %
(cells 9,920.6 um2 and macros 9,229.4 um2 in the core of 30,434.8 um2),
against 62.00 % for release 1.0, and the placement stood at 65 %.

At 703 ps the row stage bound before repair, through the phase select
``u_row_stage.delay_phase`` that fans out to the operand multiplexers of
the sixteen multipliers, with the lane multiplies close behind
(``runs/synthesis.rst`` section 5). At 625 ps the lanes, the row stage
and the store all start 40 to 75 ps short, and the front end's command
decode joins them. Repair brought every unit to +10 ps or more, and the
latest paths after it are the lane's cross product and first multiply
stage and the row stage's phase select. These figures showed that the
layout alone could close 625 ps, with the SLVT budget as the limit, and
no stage was retimed in RTL.

2 Layout runs
=============

Both runs took the same netlist through every stage. Run 16 was made with
six threads and no SLVT recovery, and run 17 with eight threads, the
thread count of ``make`` in CI and the release run, and with the recovery
step. The flow's figures are listed below (setup at SS with the flow's
SDC and scan_en free, hold at FF, on estimated wires up to global routing
and on the flow's extraction after it).

==================  =====================  =====================
Stage               Run 16                 Run 17
==================  =====================  =====================
placement           +10.0 ps, TNS 0        +10.0 ps, TNS 0
clock tree          +8.2 ps, TNS 0         -5.5 ps, TNS -44.6 ps
global route        +4.9 ps, TNS 0         +15.4 ps, TNS 0
detailed route      +10.9 ps, TNS 0        +24.1 ps, TNS 0
final               +10.7 ps, TNS 0        +10.5 ps, TNS 0
hold at FF, final   +5.0 ps                +4.8 ps
overflow            0 edges short          0 edges short
router violations   0                      0
SLVT at placement   33.76 %                32.00 %
SLVT at clock tree  38.38 %                31.94 %
SLVT, final         37.37 %                31.52 %
cells, final        75,932                 76,341
area, final         20,232 um2, 66 %       20,406 um2, 67 %
hold repair         1,352 cells            1,159 cells
==================  =====================  =====================

The worst path of each stage, from the flow's reports, is listed below.
scan_en is free in the flow's SDC, so its paths into the clock gates and
the macros' chip enables count there, while sign-off holds it constant.

==============  ==================================================================  ==================================================================
Stage           Run 16                                                              Run 17
==============  ==================================================================  ==================================================================
placement       ``g_lane[0].u_lane.right_a[7]`` to ``cross_a_lower[23]``            the same path
clock tree      scan_en to ``u_row_stage.u_half_gate``                              ``g_lane[0].u_lane.normal_a[2]`` to its conversion's ``leading_q[0]``
final           ``u_row_stage.delay_phase[2][0]`` to ``upper[0][0][11]``            scan_en to the chip enable of ``u_row_stage.u_weights.u_b_macro``
==============  ==================================================================  ==================================================================

2.1 Run 16
----------

Run 16 met timing in the flow and the sign-off's slack check passed on it
(36 of 36 items, the only check run), but 37.37 % of its cells were SLVT,
against the cap of 35 %. The repair behind the clock tree raised the share
from 33.76 % to 38.38 %. Setup repair swaps a cell to SLVT wherever it
works on a path, and keeps the swap when a later move, such as a larger
driver or a buffer, has made it needless, so most of those cells sat on
paths with slack to spare.

2.2 Run 17
----------

``flow/vt_recovery.tcl`` takes SLVT cells back to their LVT twins after
each setup repair, those with the most setup slack first, in batches of
1,500, and times the layout after each batch. Every swap of the batch on
a path that falls under 10 ps is taken back, counting the path's own
cells, the other loads on its nets and the drivers of its cells' side
inputs, whose slew the timer merges. Clock gates and the tree's cells are
left alone. The step stops at 32 % of the standard cells, so that the
35 % cap keeps room for what later stages move. Its log lines show the
work at each stage.

::

   place:        1241 of 23847 SLVT cells back to LVT, SLVT 32.00% against 32.00%, setup wns 10.0 ps
   cts:          431 of 24138 SLVT cells back to LVT, SLVT 32.00% against 32.00%, setup wns -5.5 ps
   global_route: 8123 of 32182 SLVT cells back to LVT, SLVT 32.00% against 32.00%, setup wns 15.4 ps

The repair on the global route swapped some 8,100 cells to SLVT (42.8 %),
and the recovery took them back while the worst slack stayed at +15.4 ps.
The clock tree stage ended 5.5 ps short on the flow's estimate, from a
lane's normal register into its FP32 conversion, and the repair on the
global route closed it. The final layout holds 31.52 % SLVT and meets
setup and hold in the flow. Its global route ended with no gcell edge
short of tracks, and its tightest area, at (181.3, 35.3) um in the
south-east of the core, was filled to 89 % of what detailed routing can
take, with M4 the busiest layer at 31 %. The picture
(``doc/layout_1600.png``, copied from what ``make grade-picture`` draws)
shows the macros of release 1.0 in their places
and the logic spread as in that release. Its worst flow path runs from
scan_en to a table macro's chip enable, which the sign-off's modes hold
constant.

A first try of the recovery counted only the path's own cells and let
the worst slack fall from +12.3 to +0.1 ps on the global route of run 16,
because a swap on a side input slows the path through the merged slew. It
was mended before run 17 and is not a layout run.

3 Sign-off
==========

The final DEF of run 17 has the sha256 ``63190be0592b3848...``, and a
clean checkout of the release commit built it again to the same hash
(``runs/release_5.rst``).

The whole sign-off run of ``signoff/bullfinch_1600.toml`` on run 17 passed
29 checks. It failed ``rebuilt``, because ``handoff/1.3`` was not yet
written when it started, and ``record``, because the configuration had no
row in ``runs/signoff.csv`` yet. The run with ``--record`` then wrote that
row. Its last lines and the timing figures are given below.

::

   PASS  slack        36 of 36 items passed, 368 s
   PASS  frozen       4 of 4 items passed, 194 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_vertices_per_kcycle=669 bench_eval_latency_cycles=23 power_mw=80.584
     period_ns=0.625 setup_slack_ns=0.027712 hold_slack_ns=0.002803

==============================  =============================================================
Figure                          Run 17
==============================  =============================================================
Setup, SS, mode func            +27.7 ps, ``u_row_stage.delay_phase[2][0]`` to ``lower[2][1][14]``
Setup, SS, mode shift           +98.3 ps
Hold, FF, both modes            +2.8 ps, cmd_type[0] to ``u_front_end.head_type[0]``
Hold, SS and TT                 +10.3 ps and +6.0 ps
Port-register skew              7.5 ps
Clock insertion, mean at SS     279.2 ps (TT 205.4 ps, FF 163.0 ps)
Command inputs                  +47.9 ps setup at SS, +2.8 ps hold at FF
vtx_ready                       +38.7 ps setup at SS, +15.6 ps hold at FF
Vertex outputs                  +102.2 ps setup at SS, +61.8 ps hold at FF
Placed cells                    76,341, of which 10,384 registers
DRC                             0 violations in the 69 windows drawn
==============================  =============================================================

The next setup paths are lane 1's cross product and first multiply stage
and its B' weight register behind the table macro, all within 2 ps of the
worst. The port figures come from ``scripts/report_port_slack.py`` on the
sign-off's timing reports, and the insertion delay from
``scripts/report_clock_latency.tcl`` on the hand-off SPEF, one session a
corner.

4 Power
=======

Sign-off's power check gave 80.58 mW on the workload at TT and 1.6 GHz, of
which 41.85 mW are the macros (their typical Liberty power plus 1.69 mW
per fakeram_256x64 and 0.90 mW per fakeram7_128x64) and 38.73 mW the
logic. ``scripts/power_classes.py`` sorted the logic by class, against
release 1.1 at 1.422 GHz on the same workload, as below, with run 17's
count of cells in each class.

======================  =======  ==================  ==================
Class                   Run 17   Release 1.1 (mW)    Run 17 (mW)
======================  =======  ==================  ==================
flops                   10,384   11.50               12.68
clock tree              860      2.27                4.41
clock gates             190      0.87                0.94
hold cells              2,922    0.13                0.64
buffers and inverters   20,538   3.67                5.81
other logic             41,447   8.58                14.25
all                     76,341   33.08               38.73
======================  =======  ==================  ==================

The release 1.1 column sums only the cells whose names the grade's
layout also has, so it does not add up to 33.08 mW, and its clock tree,
hold and other rows are too low. Summed over its own cells
(``scripts/power_classes.py --each``, added for the compact derivative),
release 1.1 draws 11.50 mW in flops, 3.96 mW in the clock tree, 0.87 mW
in clock gates, 0.57 mW in hold cells, 4.85 mW in buffers and inverters
and 11.32 mW in other logic. The clock alone would raise release 1.1's
33.08 mW to 37.2 mW. The rest
comes from the grade's 24,059 SLVT cells (14.41 mW, against 6.99 mW for
11,317 in release 1.1), its larger repair and its clock tree, of 860
buffers against 698. Leakage is 2.66 mW of the total. The power check
reads activity from a run without cell delays, so glitch power is left
out, and the macro figures are estimates.

5 Drop, clock slew and stall path
=================================

The static drop was 1.994 % (13.96 mV) at worst, against 1.96 % for
release 1.0, fed at the 63 crossings of ``signoff/bullfinch.power.toml``
on each net. The own checks on run 17 gave the figures below.

=================================  ==================================  =================
Check                              Figure                              Limit
=================================  ==================================  =================
Clock-pin slew, both modes         50.6 ps SS, 35.9 ps TT, 28.2 ps FF  60 ps
SLVT share                         24,059 of 76,341 cells, 31.52 %     35 %
Scan shift                         16 chains of 649 flops              balanced, shifted
Reset, four states                 cmd_ready, vtx_valid known          32 of 32 cycles
LEF pin order                      369 of 369 in place                 ``doc/bullfinch.pins``
Floorplan                          14 items, utilization 62.92 %       outline of 1.0
=================================  ==================================  =================

The stall path's two segments are given below in ps, setup at SS and
hold at FF, beside those of the 1.422 GHz releases. The stall register
reaches 189 of the 190 clock-gate enables, as in release 1.0.

=======================================  ======  ======  ======  ======
Segment and check                        1.0     1.1     1.2     1.3
=======================================  ======  ======  ======  ======
vtx_ready to stall register, setup SS    147.9   147.8   148.9   129.9
vtx_ready to stall register, hold FF     19.8    19.9    19.1    15.9
stall register to enables, setup SS      100.3   99.4    7.5     85.8
stall register to enables, hold FF       98.8    98.9    125.5   83.2
=======================================  ======  ======  ======  ======

The grade's worst segment is the pin to the stall register, on hold at
FF. At 625 ps the stall register to the enables keeps 85.8 ps at SS.

6 Not met or not checked
========================

Run 16 broke the SLVT cap and is not a release layout. Only two of the
three attempts that the specification allows were needed. The macro
figures (slack at their pins, power and drop) rest on their typical-only
Liberty. The sign-off's DRC judged 69 of the 345 windows of the die in
its run, and 18 further draws brought that to 243, all clean, leaving 93
windows, mostly over the macros, unjudged (``runs/release_5.rst``
section 3). The rtl check left 2,441 of 32,707 compare points to
random cycles. Hold at FF is +2.8 ps on a command input register, about
the margin of release 1.0's +2.9 ps. No macro was moved. The worst paths
at every stage run between registers of one unit, and the worst path
from a macro, lane 1's B' table into its weight register, stands within
2 ps of the worst.
