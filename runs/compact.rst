..
   ===========================================================================
   compact.rst
   The compact derivative: estimate, layout runs and sign-off
   ===========================================================================

==================================
Compact derivative, release 1.4
==================================

The derivative ``bullfinch_compact`` is the RTL of release 1.1 implemented
anew at 703 ps in a die of 90 % of release 1.0's, with the constraints of
release 1.0 and spare cells for a later metal-only fix. Its flow is that of
release 1.0, run by ``make compact-finish`` on ``build/bullfinch_compact``
with the settings of ``flow/settings_compact.tcl``, eight threads and the
floorplan of ``doc/floorplan.rst`` section 9. Three layout runs were made,
runs 18 to 20. The first met every target of the sign-off, and the next
two changed only the spare cells. Run 20 is the layout of release 1.4. No
RTL change was needed.

1 Estimate
==========

The outline was derived before the first layout from the die ceiling and
the netlist of the derivative's synthesis, which is that of release 1.1
(63,409 standard cells, 10,384 registers, 18 macros). The die may take
29,134 um2 at 1.6:1, so its height is at most 134.94 um and the core's at
most 130.78 um. That is 483 whole rows (130.410 um), and the width at
1.6:1 is 3,864 whole sites (208.656 um). With the margins of release 1.0
the die is 215.568 x 134.730 um, 29,043.5 um2. The figures of the
floorplan stage are listed below beside release 1.0's.

==============================  =============  =============
Figure                          Release 1.0    Derivative
==============================  =============  =============
Cell area after scan swap       9,641.0 um2    9,666.2 um2
Macro area                      9,229.4 um2    9,229.4 um2
Core area                       30,434.8 um2   27,210.8 um2
Starting utilization            62.00 %        69.44 %
Rows beside the macros          18,588.3 um2   15,148.6 um2
Cell density in those rows      51.87 %        63.81 %
==============================  =============  =============

The rows beside the macros are those that the halos of the 18 macros and
the band's back gaps leave, read from the floorplan database after the tap
cells. The cells after scan fill 63.81 % of them, against 51.87 % in
release 1.0.

The netlist was then placed in the first floorplan of the outline (that of
``doc/floorplan.rst`` section 9, with the spare cells of run 18) by the
stage scripts, with ideal clocks, placement parasitics and the flow SDC
at SS. ``scripts/report_unit_slack.tcl`` gave the worst setup slack of each
unit after slew and capacitance buffering alone (before repair) and after
the placement stage's setup repair, which sizes and buffers without
changing threshold voltages. The endpoints are register data pins, macro
inputs and clock-gate enables.

=================  ==============  ===========  ==============  ===========
Unit               Before repair   Ends < 0     After repair    Ends < 0
=================  ==============  ===========  ==============  ===========
u_front_end        -24.2 ps        12           +44.3 ps        0
u_store            -42.2 ps        70           +54.4 ps        0
u_row_stage        -31.1 ps        88           +28.7 ps        0
g_lane[0]          -39.2 ps        28           +25.4 ps        0
g_lane[1]          -54.2 ps        90           +17.6 ps        0
g_lane[2]          -96.7 ps        264          +22.6 ps        0
g_lane[3]          -38.3 ps        249          +19.8 ps        0
u_vertex_output    -54.7 ps        218          +68.6 ps        0
all                -96.7 ps        1,019        +17.6 ps        0
=================  ==============  ===========  ==============  ===========

Before repair the design had 67,705 standard cells and a TNS of
-23.4 ns, and the repair added 1,013 cells, to 68,718. SLVT stayed at
18.4 % of the cells, since the repair swaps no threshold voltage. The
worst path after repair lies in lane 1's first multiply, from a B' weight
register to its partial product. The trial global route of that placement
had 2,974 overflowing tracks in its first routes and 1 after its extra
iterations. Its tightest area was (189.2, 52.4) to (191.5, 54.7) um at
89 % of what detailed routing can fill, in the channel between lane 3's
tables, and the busiest layers were M4 (31.9 %) and M6 (31.1 %).

From these figures the outline closes and routes. Placement repair met
the clock in every unit with 17.6 ps to spare, about release 1.0's
placement, and the global route left the one overflowing track that the
router clears. The sixteen control points leave the four bank pairs of the
band, whose width and channels are those of release 1.0, and the store
keeps +54.4 ps after repair, so the store's reads are not where the
outline is tight. It is tight in three places. The lanes' first
multiply binds, fed by the row partials that the row stage under the band
broadcasts to every lane across the core, so the lanes stand nearest the
clock. The tightest routing is in lane 3's table channel, where all 138
pins of the outer table leave past the inner one, as in release 1.0,
whose tightest gcell (91 %) also lay in its east table column. The 369
pins stand 0.432 um apart on the 215.6 um south edge, against 0.480 um.

2 Layout runs
=============

The three runs are listed below with the flow's own figures: setup at SS
with the flow SDC, estimated wires up to global routing and the router's
extraction after it, and hold at FF on the finished layout. Overflow is
that of the global route after the clock tree, at the end of its extra
iterations. Cells are the standard cells of the final DEF without fill
and taps, and utilization is that of the cells and macros in the core.

==============================  ============  ============  ============
Figure                          Run 18        Run 19        Run 20
==============================  ============  ============  ============
Setup WNS, placement            +17.6 ps      +25.5 ps      +16.9 ps
Setup WNS, clock tree           +12.3 ps      +10.4 ps      +11.8 ps
Setup WNS, detailed route       +21.2 ps      +16.9 ps      +19.5 ps
Setup WNS, finished             +16.1 ps      +16.9 ps      +9.7 ps
Setup TNS, every stage          0.0           0.0           0.0
Hold WNS at FF, finished        +5.0 ps       +4.7 ps       +5.1 ps
Overflow after the tree         2 tracks      1 track       3 tracks
Router violations, first pass   4,687         4,474         4,437
Router violations, final        0             0             0
Cells of the function           73,042        not counted   73,884
Spare groups and cells          69, 828       84, 1,008     88, 1,056
Spare area, share of function   87.5 um2      106.6 um2     111.6 um2, 1.03 %
SLVT share of all cells         14.55 %       not counted   14.90 %
Final utilization               74 %          not counted   74.01 %
==============================  ============  ============  ============

**Run 18.** The first layout met every target of the whole sign-off run,
whose only failure was the ``record`` check, which asks for the first
``--record`` run: setup +26.9 ps at SS, hold +2.0 ps at FF on a scan hop
from the row stage into channel 1 (``u_row_stage.pair[1][1][17]`` to the
SI pin of ``row_data[51]``), a drop of 1.60 % and 0 DRC violations in the
62 windows drawn. Its picture and the spare report showed two faults of
the spare set. The grid had placed 69 groups, 0.88 % of the cell area at
its stage and 0.81 % of the final function, because a group whose grid
point lay near the end of a row piece was dropped. And the grid points of
the bank and table channels fall on the macros, so 4,668 function cells,
the registers of channels 0, 1 and 3 and of lane 3's table channel among
them, stood more than 20 um from a group, the farthest 52.4 um.

**Run 19.** A group that would overrun its row piece is moved west into
it, and the share at the spare stage was raised to 1.1 % for the 9 % that
repair, the tree and the hold cells add to the function. It placed 84
groups, 0.98 % of the final function, and met timing in the flow, but the
channels still had no group, so its sign-off run was stopped.

**Run 20.** A second pass on a grid three times finer adds a group where
none stands within 1.5 pitches, and the share went back to 1 %, since the
channel groups make up for what the function adds. It placed 80 groups on
the grid and 8 in the channels, and every function cell stands within
19.9 um of a group (median 6.8 um, 99 % within 13.8 um). The routing and
timing of the function moved within the noise of the placer. Run 20 is
the layout of release 1.4.

3 Sign-off
==========

The whole sign-off run on run 20, in the working build with eight cores
and ``--record``, ended as follows, and its figures are the derivative's
rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 220 s
   PASS  clocks       10 of 10 items passed, 713 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=29043 core_area_um2=27211 cell_area_um2=10909
     power_mw=69.967 period_ns=0.703 setup_slack_ns=0.023146 hold_slack_ns=0.003191
   SIGNOFF PASS bullfinch_compact: 30 passed; not applicable: antenna, levels, faults, record

The whole run on run 18 had passed every check but ``record``, which a
first run without ``--record`` fails. The main figures of run 20 are
listed below.

==============================  =============================================================
Figure                          Run 20
==============================  =============================================================
Setup, SS, mode func            +23.1 ps, lane 0's cross product (``right_b[10]`` to ``cross_b_upper[25]``)
Setup, SS, mode shift           +102.7 ps
Hold, FF, both modes            +3.2 ps, a scan hop in lane 0 (``b_upper[2][7]`` to SI of ``weight_bd[2][11]``)
Hold, SS and TT                 +14.7 ps and +8.4 ps
Port-register skew              12.9 ps at SS, 507 port registers
Clock insertion, mean at SS     252.2 ps (TT 186.1 ps, FF 148.5 ps)
Command inputs                  +44.2 ps setup at SS, +13.1 ps hold at FF
vtx_ready                       +37.9 ps setup at SS, +17.5 ps hold at FF
Vertex outputs                  +143.9 ps setup at SS, +60.1 ps hold at FF
Die, core                       29,043 um2, 27,211 um2, at most 29,134 um2 for the die
Placed cells                    74,940, of which 1,056 spare cells and 10,384 scan flops
DRC                             0 violations in the 62 windows drawn
Equivalence                     rtl and equiv checks pass; ``make compact-equivalence`` EQUIVALENT
==============================  =============================================================

The next setup paths are the lanes' first multiply stage and cross
product, as in the estimate. The port figures come from
``scripts/report_port_slack.py`` on the sign-off's timing reports, and the
insertion delay from ``scripts/report_clock_latency.tcl`` on the hand-off
SPEF, one session a corner, over the 10,472 register clock pins (the 88
spare flops among them). The rtl check left 2,459 of 32,710 compare points
to random cycles, against 2,457 of 32,707 in release 1.1.

``make compact-table-paths`` on the sign-off's extraction gave the table
paths and the routing use of each channel. Every table read keeps
63.6 ps or more into its output registers, and lane 3's table channel,
the tightest area of the global route, uses 22.1 % of its free track
length (peak 50.2 % in one tile) against 15.8 % (34.4 %) in release 1.0.

.. code-block:: text

   step                         slack_ps apart_um reach_um  hops_um  cells fanout
   lane 3, read to outputs          86.2     34.0     16.3     18.7      9     11
   lane 3, outputs to weights      524.0      6.1     30.8     31.4      1      2
   row stage, read to outputs       63.6     22.5     27.2     33.9      9     11
   area             M2    M3    M4    M5    M6    M7  total   peak layer peak
   lane 3 pair    13.2  24.1  22.0  29.7  17.8  27.2   22.1   50.2   76.1 M7

4 Power
=======

Sign-off's power check gave 69.97 mW on the workload at TT, of which
37.44 mW are the macros (their typical Liberty power and the estimates of
1.5 mW per fakeram_256x64 and 0.8 mW per fakeram7_128x64) and 32.53 mW
the logic, against 70.5 mW and 33.08 mW for release 1.1.
``scripts/power_classes.py --each`` sorted the logic of both layouts by
class, each over its own cells, as below.

======================  =============  ==========  ==================  ==========
Class                   Release 1.1    Run 20      Release 1.1 (mW)    Run 20 (mW)
======================  =============  ==========  ==================  ==========
flops                   10,384         10,384      11.501              11.386
clock tree              698            802         3.962               3.770
clock gates             190            190         0.871               0.946
hold cells              3,205          3,458       0.572               0.501
buffers and inverters   19,026         19,787      4.854               4.495
other logic             38,959         39,263      11.320              11.279
spare cells             0              1,056       0.000               0.153
all                     72,462         74,940      33.080              32.530
======================  =============  ==========  ==================  ==========

The spare cells draw 0.153 mW, all in their 88 flops, whose clock pins
toggle every cycle. 51 of the 802 clock buffers serve only spare flops and
draw 0.427 mW, so the spare set costs 0.58 mW of the logic's 32.53 mW, and
the function's own cells draw 1.13 mW less than release 1.1's. Leakage is 2.56 mW of the total. The power check reads activity
from a run without cell delays, so glitch power is left out, and the macro
figures are estimates.

5 Drop, clock slew and stall path
=================================

The static drop was 2.03 % (14.2 mV) on VDD and 1.45 % on VSS, fed at the
60 crossings of ``signoff/bullfinch_compact.power.toml`` on each net,
against 1.96 % for release 1.0 with 63. The own checks on run 20 gave the
figures below.

=================================  ==================================  ==========================
Check                              Figure                              Limit
=================================  ==================================  ==========================
Clock-pin slew, both modes         53.9 ps SS, 36.8 ps TT, 31.9 ps FF  60 ps
SLVT share                         11,166 of 74,940 cells, 14.90 %     35 %
Scan shift                         16 chains of 649 flops              balanced, shifted
Reset, four states                 cmd_ready, vtx_valid known          32 of 32 cycles
LEF pin order                      369 of 369 in place                 ``doc/bullfinch.pins``
Floorplan                          14 items, utilization 69.44 %       settings of the derivative
=================================  ==================================  ==========================

The stall path's two segments are given below in ps, setup at SS and
hold at FF, beside those of release 1.1, whose RTL the derivative has.
The stall register reaches 189 of the 190 clock-gate enables, as in
release 1.0.

=======================================  ===========  ======
Segment and check                        Release 1.1  Run 20
=======================================  ===========  ======
vtx_ready to stall register, setup SS    147.8        162.0
vtx_ready to stall register, hold FF     19.9         16.3
stall register to enables, setup SS      99.4         106.1
stall register to enables, hold FF       98.9         92.8
=======================================  ===========  ======

6 DRC windows
=============

The sign-off's DRC judged 62 of the die's 308 windows of about 10 um in
the whole run, all clean. The DRC check then ran alone on run 20 with 12
further seeds (1 to 12), each in 10 to 15 minutes on four threads, and
every draw passed with 62 windows. Together the 13 runs judged 214 of the
308 windows, all clean. Of the 94 windows that no run reached, 26 hold
standard cells and the others lie over the macros or in the die's
margin. The windows were read from each run's clipped layouts, as
``scripts/eco_windows.py`` reads them, against run 20's final DEF.

7 Not met or not checked
========================

Every target of the sign-off and of the own checks was met on run 20,
and 94 of its 308 DRC windows were judged by no run (section 6).
Run 19 was not signed off, and run 18's whole run is not that of the
release layout. The macro figures (slack at their pins, power and drop)
rest on their typical-only Liberty. Hold at FF is +3.2 ps on a scan hop
inside lane 0, about the +2.9 ps of release 1.0. The spare flops are not
scan flops and are not held at reset. No metal-only fix was tried on the
spare set, so its fitness for one rests on its count, mix and reach.
