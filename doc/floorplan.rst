..
   ===========================================================================
   floorplan.rst
   Bullfinch outline, macros, pins, power grid and clock
   ===========================================================================

==========================
Bullfinch floorplan
==========================

Bullfinch is one flat ASAP7 block with 18 SRAM macros at four lanes: eight
store banks (fakeram_256x64) and five weight-table pairs (fakeram7_128x64).
The data enter at the command pins in the south-west, go north to the
store banks, down through the row stage into the four lanes, and leave at
the vertex pins in the south-east. The floorplan follows that flow. It is
written in ``flow/floorplan.tcl``, with its values in ``flow/settings.tcl``,
and ``scripts/check_floorplan.py`` holds the layout to it. The figures
below come from the netlist of commit ``96519c1`` (four lanes) and the
layout recorded in ``runs/place_route_4.rst``, those of the clock tree and
the table paths (sections 5 and 7) from the final layout, run 10
(``runs/place_route_5.rst``).

1 Outline
=========

The outline is computed from the netlist when the floorplan is made.
Standard cells are summed with each flop counted at the size of the SDFH
scan flop that replaces it, the macros are added, and the sum is divided
by the starting utilization. The core is then made 1.6 times as wide as it
is high, in whole rows (0.270 um) and sites (0.054 um). The die adds
2.160 um north and south and 3.456 um east and west, so that die and core
share the ratio and the macro grid of section 2 starts at the die origin.

The derivation for the four-lane netlist is given below.

==========================  =====================================
Figure                      Value
==========================  =====================================
Netlist                     63,306 standard cells, 10,368 of them flops
Cell area after scan swap   9,641.0 um2
Macro area                  9,229.4 um2 (8 x 702.2, 10 x 361.2)
Starting utilization        62 %
Core area                   30,434.8 um2
Core                        220.590 x 137.970 um, at (3.456, 2.160)
Die                         227.502 x 142.290 um
Aspect ratio                1.599, long edge south
==========================  =====================================

2 Macros
========

Every macro has all its signal pins on one side edge, on M4, and its
supply bars across its width on M4. A macro is placed only in orientation
N or FN (mirrored), so that its pins stay on the M4 tracks, and only at
multiples of 2.160 um in y from the die origin, where the rows
(0.270 um) and the M4 tracks (0.048 um) meet. In x it sits on the site
grid. Each macro has a halo of 2.0 um, within which no row is left.

2.1 North band
--------------

The eight store banks stand along the north edge in four facing pairs.
Pair i holds row i of the patch: bank A_i (set 0) is mirrored with its
pins east, bank B_i (set 1) has its pins west, and the 10.04 um channel
between them holds row i's address and write-data registers, set select,
read registers, the banks' clock gates and their hold buffers. Pairs stand
back to back 0.54 um apart, which clears the spacing of their M4
obstructions and leaves no row. The band is 175.5 um wide and centred. A
soft blockage 4.32 um deep covers the south mouth of each channel, so that
the row stage does not close the way out.

2.2 Weight tables
-----------------

Ten table macros do not fit two stacked columns below the band, whose
height is 95 um at this size. The row stage's pair therefore stands
stacked at the west end of the row stage, one macro on the other and
narrow enough to leave channel 0 clear, and the lane pairs stand side by
side. In a pair side by side the outer table's pins face a 10.04 um channel
and the inner table's back, and the inner table's pins face the core. The
east column starts 15.12 um lower than the west one, below the strip that
the row stage takes under the band, so that it leaves channel 3 clear.
In the planned lane order, lanes 0 and 3 have their pairs beside their own
slices, the pair of lane 2 stands one slice from its lane and that of lane 1
two slices, over 100 um away. The placer is not fenced, and on run 9 it put
lanes 1 and 3 one above the other in the east, beside their pairs, with
lane 2 between them and lane 0 (section 7). The weights leave the tables
through the tables' output registers and meet timing without a further
stage.

The placement of every macro (lower-left corner) is listed below.

=================================  ===============  ==================  ======
Macro                              Master           Place (um)          Orient
=================================  ===============  ==================  ======
store row 0, set 0 (A_0)           fakeram_256x64   (25.920, 97.200)    FN
store row 0, set 1 (B_0)           fakeram_256x64   (52.650, 97.200)    N
store row 1, set 0 (A_1)           fakeram_256x64   (69.930, 97.200)    FN
store row 1, set 1 (B_1)           fakeram_256x64   (96.660, 97.200)    N
store row 2, set 0 (A_2)           fakeram_256x64   (113.940, 97.200)   FN
store row 2, set 1 (B_2)           fakeram_256x64   (140.670, 97.200)   N
store row 3, set 0 (A_3)           fakeram_256x64   (157.950, 97.200)   FN
store row 3, set 1 (B_3)           fakeram_256x64   (184.680, 97.200)   N
row stage B                        fakeram7_128x64  (3.456, 73.440)     FN
row stage B'                       fakeram7_128x64  (3.456, 49.680)     FN
lane 0 B                           fakeram7_128x64  (3.456, 25.920)     FN
lane 0 B'                          fakeram7_128x64  (30.186, 25.920)    FN
lane 3 B                           fakeram7_128x64  (207.306, 58.320)   N
lane 3 B'                          fakeram7_128x64  (180.522, 58.320)   N
lane 2 B                           fakeram7_128x64  (207.306, 34.560)   N
lane 2 B'                          fakeram7_128x64  (180.522, 34.560)   N
lane 1 B                           fakeram7_128x64  (207.306, 10.800)   N
lane 1 B'                          fakeram7_128x64  (180.522, 10.800)   N
=================================  ===============  ==================  ======

Below the band the row stage lies under the channels, with row i's
multipliers under channel i. The four lanes are vertical slices below it,
lane 0 to the west. The front end sits in the south-west beside the
command pins and vertex_output in the south-east beside the vertex pins.
The placer is not fenced. It finds these regions from the macros, the pins
and the netlist, and the placement picture in the run record shows them.

Tap cells (TAPCELL_ASAP7_75t_L) stand at both ends of every row piece and
every 25 um within it, so that even the 6 um row pieces of a channel have
taps.

3 Pins
======

All 369 ports are on the south edge, on M5, in the order of
``doc/bullfinch.pins`` from west to east. core_clk is placed at the centre
of the edge, and the pitch (0.480 um, ten M5 tracks) is the one at which
the longer side of it, the vertex interface and scan_out, fits with 4 um
kept clear at the corner. The pins then run as follows.

======================================  ========================
Pins                                    x (um)
======================================  ========================
scan_in[0] to scan_in[15]               42.684 to 49.884
cmd_valid to cmd_data[127]              50.364 to 113.244
core_clk, core_rst_n, scan_en           113.724 to 114.684
vtx_valid to vtx_data[191]              115.164 to 211.644
scan_out[0] to scan_out[15]             212.124 to 219.324
======================================  ========================

vtx_ready stands next to core_clk, and the stall register that it feeds is
placed beside it, near the middle of the edge, from where it reaches every
clock-gate enable.

4 Power grid
============

The grid is built by ``flow/pdn.tcl``. M1 and M2 carry the rails of the
rows. M5 and M6 straps run over the whole core and over the macros, whose
M4 supply bars they cross with M4-to-M5 vias. M7 straps are the block's
supply pins, which the top's M8 straps cross. M8 and M9 stay free for the
top. The vias between M6 and M7 are placed at a cut pitch of 0.078 um,
because the default array puts cuts 34 nm apart, under the 45 nm that the
rule deck wants.

The strap layers are listed below.

=====  ==========  =========  ==========  ==========  ==============
Layer  Direction   Width um   Spacing um  Pitch um    Role
=====  ==========  =========  ==========  ==========  ==============
M1     along rows  0.018      one row     0.540       rails
M2     along rows  0.018      one row     0.540       rails
M5     vertical    0.120      0.072       5.400       core, macros
M6     horizontal  0.288      0.096       5.400       core, macros
M7     vertical    0.544      0.480       10.800      supply pins
=====  ==========  =========  ==========  ==========  ==============

Each supply has 21 M7 pins. The drop is computed with the supplies fed
only where the top's M8 straps are assumed to cross them, at 63 points a
net (``doc/integration.rst`` section 4). On run 10, with 70.5 mW of
workload power, sign-off read a static drop of 1.96 % (13.7 mV) on VDD
(``runs/signoff_3.rst``). With every M7 pin fed over its whole length, as
an earlier layout was judged, the drop was 0.77 %.

5 Clock
=======

core_clk enters at the centre of the south edge. Every pipeline stage and
every macro has its own clock gate in the RTL, and every macro's clock pin
(25 fF) is the only load of its gate. The pins stay connected when the
tree is built, so the tree builder balances the macros with the flops and
sees their load from the start. The tree is built from BUFx4, BUFx8 and
BUFx12 (LVT) with a BUFx12 root, aimed at 48 ps of slew to keep under the
60 ps limit at the slow corner, with a skew bound of 30 ps, which the
tool's hook in ``tools/`` passes to the tree builder. The constraints
are read again after the tree, so that the port budgets count from the
mean clock arrival. Setup is then repaired at both corners, and hold only
at the ends that miss on estimated wires. The macros' data inputs are left
out there, because the estimate is pessimistic at their pins. The hold ECO
stage (``flow/hold_eco.tcl``) repairs hold again on the
extracted routed layout, to the margin of 5 ps derived in
``runs/place_route_5.rst``, and routes the nets of the new cells.

The tree of run 10 is summarized below, from the flow's clock report of
the final layout and the tree builder's log, and from the clocks check of
the whole sign-off run on it (``runs/signoff_3.rst``).

============================  ===============================================================
Figure                        Value
============================  ===============================================================
Sinks                         10,386 (10,368 flops, 18 macros)
Clock buffers                 698 (310 BUFx4, 287 BUFx8, 101 BUFx12), 8 levels
Insertion delay, SS           228.6 to 291.1 ps at the sinks with OCV derates
Mean arrival, SS              263.7 ps at the registers, 24.5 ps from first to last (sign-off)
Port registers, SS            507, at most 15.4 ps from the mean arrival (sign-off)
Skew, SS                      62.5 ps with OCV derates, 24.7 ps in the tree
Worst slew                    51.6 ps at SS (flow's extraction), 37.0 ps at TT (sign-off)
============================  ===============================================================

6 Scan chains
=============

The scan swap replaces each flop by its SDFH twin of the same drive and
flavour, keeping the instance name, with SE on scan_en. After the first
global placement the 10,368 flops are cut into 16 bands from south to
north, of equal count within one flop, and chain k takes band k. Each band
is walked west to east in 10 um columns, up one and down the next, and
within a column the flops of one clock branch follow each other, because a
hop between branches is where the tree's skew meets the hold check.
scan_in[k] drives the first flop and the last flop drives scan_out[k]
through the buffer that held the port low in the RTL. A chain never ends
on the first stage of the reset synchronizer. SDFH has only QN, so every
hop inverts.

7 Table paths and channels
==========================

Each table pair's read data is taken by its output registers
(``u_weights.b`` and ``u_weights.bd``), from which the lane's weight
registers (``weight_b`` and ``weight_bd``) load once per window. On layout
run 10 (commit ``540d102``), as on run 9, the placer put the weight
registers of every lane within 28 um of its pair's output registers. Lane 1's stand at
(186.6, 24.3) um, beside its pair, and its multipliers fill the south-east
corner. Only lane 2 stands away from its pair. Its output registers sit
45 um from the tables' pins, at (154.9, 51.1) um, and its weight registers
27 um further on.

The worst setup slack of each step at SS on run 10 is listed below, first
with the flow's extraction and constraints, then with the sign-off's
extraction (``build/handoff/bullfinch_slow.spef``) and the functional
constraints. The block's worst setup slack in the same runs is 17.4 ps and
22.2 ps, as in the sign-off's own timing of ``runs/signoff_3.rst``. The row stage has no weight registers, so its second step ends at
the row multipliers. Distance is that between the mean pin locations of
the two register groups.

=========  ====================  ====================  ====================  ===========
Pair       Read to outputs (ps)  Outputs to weights    Weights onward (ps)   Distance um
=========  ====================  ====================  ====================  ===========
lane 0     73.3, 74.6            496.5, 501.8          28.0, 32.4            17.6
lane 1     82.1, 84.6            493.4, 495.3          22.5, 27.8            12.9
lane 2     84.1, 84.6            483.6, 491.1          29.1, 35.0            27.2
lane 3     77.8, 79.2            508.2, 513.5          30.8, 36.7            5.1
row        65.7, 65.1            57.0, 61.9            --                    --
=========  ====================  ====================  ====================  ===========

The step from the output registers to the weight registers keeps over
480 ps in every lane, which is the room that this floorplan leaves for a
pair that stands further from its lane. The step after the weight
registers is the lane multiply, a path of 15 to 18 cells within 30 um,
whose slack does not depend on the distance to the tables.

Lane 1's pair stands furthest from its lane in the planned order, but its
paths from the tables are not within 10 ps of the block's worst setup slack
at SS. Its read keeps 82.1 ps and its step to the weight registers
493.4 ps. Only its multiply, at 22.5 ps (27.8 ps on the sign-off's
extraction), is within 10 ps of the block's worst, and that path does not
depend on where the pair stands.

The routing use of each channel between facing macros, and of the area
over each inner table of the east column, is listed below. It is the
routed length of signal and clock wire on each layer over the track length
that the supply wires and macro obstructions leave free, from the detailed
routes of run 10. Peak is the highest total of any tile of 2.16 um, and
layer peak the highest share of one layer in any tile where at least half
of that layer's tracks are free.

===============  ====  ====  ====  ====  ====  ====  =====  ====  ==========
Area             M2    M3    M4    M5    M6    M7    Total  Peak  Layer peak
===============  ====  ====  ====  ====  ====  ====  =====  ====  ==========
store row 0      11.9  18.8  20.5  22.1  10.8  15.4  17.0   43.4  63.7 M7
store row 1      9.1   14.7  18.7  16.5  10.5  10.5  13.6   45.9  72.1 M7
store row 2      11.4  18.0  20.3  19.8  9.2   14.4  16.0   43.4  75.2 M7
store row 3      9.7   11.8  17.7  10.9  5.9   8.3   11.2   41.3  56.8 M5
lane 0 pair      10.4  20.9  14.0  22.5  12.0  10.1  15.7   29.2  50.0 M5
lane 1 pair      11.8  17.0  13.1  13.6  7.9   4.9   12.3   26.8  44.3 M3
lane 2 pair      6.7   9.0   15.2  13.5  8.5   12.0  10.7   25.1  37.5 M7
lane 3 pair      12.0  16.7  17.1  19.5  13.6  15.6  15.8   34.4  46.5 M5
east column      10.1  14.0  14.7  15.5  10.1  10.9  12.8   34.4  46.5 M5
over lane 1 B'   --    --    --    6.5   28.9  4.5   12.3   25.7  65.1 M6
over lane 2 B'   --    --    --    0.2   33.9  1.0   10.1   23.2  68.3 M6
over lane 3 B'   --    --    --    1.7   43.0  1.4   13.3   22.1  61.8 M6
===============  ====  ====  ====  ====  ====  ====  =====  ====  ==========

The global route counts its own capacity per gcell, after the layer
adjustment, and put its tightest gcell of run 10 (91 %, as on run 9) over
lane 1's B' table, where only M5 to M7 cross. That of run 8 (89 %) lay over
lane 2's B'. Both are outside the channels, which the detailed routes fill
to 10.7 to 17.0 %.

``make table-paths`` gives these figures for the layout in
``build/bullfinch``. It runs ``scripts/report_table_paths.tcl`` in the
place-and-route tool on ``6_final.odb`` with the flow's extraction and
constraints, prints the summary and writes it to
``reports/6_final_table_paths.rpt``, with the worst paths in full in
``reports/6_final_table_path_details.rpt``. Another extraction is named in
``TABLE_SPEF``, and the sign-off's figures come from
``make table-paths SDC=constraints/func.sdc TABLE_SPEF=FILE``, where FILE is
the SS extraction that the sign-off command wrote (``parasitics/SS.spef`` in
its output folder) or ``build/handoff/bullfinch_slow.spef``, which holds the
same extraction.

8 The 1.6 GHz grade
===================

The 1.6 GHz grade of release 1.3 is placed by the same floorplan script,
so it has the outline, pins, macro places, keep-outs, power grid and
clock entry of this document, and its settings file
(``flow/settings_1600.tcl``) changes none of them. Its starting
utilization is 62.92 %, against 62.00 % for release 1.0, because its
netlist is built for 625 ps. No macro was moved. At every stage of run 17
the worst paths lie between registers of one unit (the lanes' cross
product and first multiply, the row stage's phase select), and the worst
path out of a macro, lane 1's B' table into its weight register, stands
within 2 ps of the worst at sign-off (``runs/speed_grade.rst``). A move
for the grade would be set in its settings file, which the 1.422 GHz
releases do not read, with its reason here.

9 The compact derivative
========================

The compact derivative of release 1.4, ``bullfinch_compact``, has the
netlist of release 1.1 in a die of 90 % of release 1.0's. The same
floorplan script places it, with the values of
``flow/settings_compact.tcl`` over those of this document. The band, the
keep-outs, the clock entry, the pin layer and the pin order stay as above.
The outline, the weight tables, the pin pitch and the M7 straps change,
and spare cells are added. The figures come from the netlist of the
derivative's synthesis and its layout run 20 (``runs/compact.rst``).

9.1 Outline
-----------

The die may take 29,134 um2 at 1.6:1. The core is derived from that
ceiling in whole rows and sites, with the margins of section 1, as
listed below beside release 1.0.

==============================  ======================  ======================
Figure                          Release 1.0             Derivative
==============================  ======================  ======================
Standard cells of the netlist   63,306                  63,409
Cell area after scan swap       9,641.0 um2             9,666.2 um2
Rows x sites                    511 x 4,085             483 x 3,864
Core                            220.590 x 137.970 um    208.656 x 130.410 um
Die                             227.502 x 142.290 um    215.568 x 134.730 um
Die area                        32,371 um2              29,043.5 um2 (89.7 %)
Starting utilization            62.00 %                 69.44 %
Rows beside the macros          18,588.3 um2            15,148.6 um2
Cell density in those rows      51.87 %                 63.81 %
==============================  ======================  ======================

One row more (484 rows, 216.000 x 135.000 um) would give 29,160 um2,
above the ceiling. The rows beside the macros are those left after the
macros' halos cut them, and the density is the cell area after scan over
them. It rises by 12 points, while the macros keep their 9,229.4 um2.

9.2 Macros
----------

The band is that of section 2.1, centred in the narrower core, with
16.52 um west and 16.65 um east of it. Its channels are 10.01 um wide and
its pairs 0.56 um apart, on the site grid. Below the band, 86.4 um are
left from the core's south edge to the band's lower edge, against 95.0 um
in release 1.0. Release 1.0's east column of three pairs side by side,
15.12 um below the band, would now end on the core's south edge and cover
x 168.6 to 212.1 um there, under the last 60 vertex pins and the scan
outputs, where vertex_output sits. The ten tables are therefore split by
lane: the west column holds the row stage's pair and those of lanes 0 and
1, the east column those of lanes 3 and 2. Each column then holds the
pairs of the two lane slices on its side, so lane 1's pair stands beside
its own half of the core and not two slices away. Every pair stands side
by side. A stacked row pair would need 92.9 um of height with the two
lane pairs under it.

The west column drops 12.96 um below the band, so that a 15.12 um strip
is left under the mouth of channel 0, and ends 2.16 um above the core's
south edge. The east column keeps release 1.0's drop of 15.12 um, which
leaves a 17.28 um strip under channel 3, and ends at y = 25.92 um, so the
south-east corner stays free of macros. The table channels are 10.01 um
wide in the west and 10.06 um in the east. The placement of every macro
(lower-left corner) is listed below.

=================================  ===============  ==================  ======
Macro                              Master           Place (um)          Orient
=================================  ===============  ==================  ======
store row 0, set 0 (A_0)           fakeram_256x64   (19.980, 88.560)    FN
store row 0, set 1 (B_0)           fakeram_256x64   (46.710, 88.560)    N
store row 1, set 0 (A_1)           fakeram_256x64   (63.990, 88.560)    FN
store row 1, set 1 (B_1)           fakeram_256x64   (90.720, 88.560)    N
store row 2, set 0 (A_2)           fakeram_256x64   (108.000, 88.560)   FN
store row 2, set 1 (B_2)           fakeram_256x64   (134.730, 88.560)   N
store row 3, set 0 (A_3)           fakeram_256x64   (152.010, 88.560)   FN
store row 3, set 1 (B_3)           fakeram_256x64   (178.740, 88.560)   N
row stage B                        fakeram7_128x64  (3.456, 51.840)     FN
row stage B'                       fakeram7_128x64  (30.186, 51.840)    FN
lane 0 B                           fakeram7_128x64  (3.456, 28.080)     FN
lane 0 B'                          fakeram7_128x64  (30.186, 28.080)    FN
lane 1 B                           fakeram7_128x64  (3.456, 4.320)      FN
lane 1 B'                          fakeram7_128x64  (30.186, 4.320)     FN
lane 3 B                           fakeram7_128x64  (195.372, 49.680)   N
lane 3 B'                          fakeram7_128x64  (168.588, 49.680)   N
lane 2 B                           fakeram7_128x64  (195.372, 25.920)   N
lane 2 B'                          fakeram7_128x64  (168.588, 25.920)   N
=================================  ===============  ==================  ======

9.3 Pins
--------

The pins keep the layer (M5), the edge and the order of section 3, with
core_clk at the centre of the south edge. The pitch is the one at which
the 220 ports east of core_clk fit in half the die width less the 4 um
corner, (107.784 - 4) / 220 = 0.472 um, rounded down to M5 tracks: 0.432 um
(nine tracks, against ten in release 1.0). The pins then run as follows.

======================================  ========================
Pins                                    x (um)
======================================  ========================
scan_in[0] to scan_in[15]               43.836 to 50.316
cmd_valid to cmd_data[127]              50.748 to 107.340
core_clk, core_rst_n, scan_en           107.772 to 108.636
vtx_valid to vtx_data[191]              109.068 to 195.900
scan_out[0] to scan_out[15]             196.332 to 202.812
======================================  ========================

The first twelve scan inputs (43.836 to 48.588 um) lie under lane 1's
table pair in the west column. Their wires leave on M5 over the tables,
which block only M1 to M4, and they carry shift data at 200 MHz.

9.4 Power grid
--------------

The grid is that of section 4, fitted to the narrower core. The M7 pitch
of 10.8 um holds 20 pairs of supply pins instead of 21, placed from an
offset of 0.944 um, so that the outer straps stand 0.7 and 1.2 um from the
core's west and east edges. VDD straps are centred at x = 5.424 + 10.8 k um
and VSS straps at 4.400 + 10.8 k um (k = 0 to 19). With the top's M8 plan
of ``doc/integration.rst`` section 4 the drop analysis feeds each net at
60 crossings (``signoff/bullfinch_compact.power.toml``, written by
``scripts/power_sources.py``), against 63 in release 1.0.

9.5 Spare cells
---------------

The derivative carries spare gate groups for a later metal-only fix,
placed by ``flow/spare_cells.tcl`` after the scan stitch and before
repair. A group stands in one row and holds the cells below, 1.268 um2
in all. The kit has no 2:1 multiplexer, so AO22x1 with one of the group's
inverters stands in for one.

=====================  =====  ============================================
Cell                   Count  Connection
=====================  =====  ============================================
TIELOx1                1      drives every input of the group
INVx2                  2      input tied low, output open
BUFx2                  1      input tied low, output open
NAND2x1                2      inputs tied low, output open
NOR2x1                 2      inputs tied low, output open
AOI21x1                1      inputs tied low, output open
AOI22x1                1      inputs tied low, output open
AO22x1                 1      inputs tied low, output open
DFFHQNx1               1      D tied low, clock on core_clk, QN open
=====================  =====  ============================================

Groups are placed on a square grid over the rows, whose pitch (13.90 um)
puts 1 % of the cell area of that stage into groups. Grid points on a
macro are dropped, so a second pass on a grid three times finer adds a
group wherever none is within 1.5 pitches, which puts groups into the
bank and table channels. Run 20 holds 88 groups (80 on the grid, 8 in the
channels), 1,056 cells and 111.6 um2. The gates and tie cells are held
from repair (dont_touch), and the flops are left free, so the tree builder
takes them as sinks. Every spare cell is LVT and its name starts with
``spare_``. The records count them apart from the function's cells, and
the floorplan check allows no flop outside the chains but them and, in
release 1.6, the four flops of the reset synchronizer and the macro hold.
Run 22 of release 1.6 holds the same 88 groups at places of its own. The
spare
flops are not scan flops, so a fix that uses one adds a flop outside the
chains.

Release 1.5 uses four gates of group ``spare_86``, the group nearest to
the load set register (``u_front_end.load_set``), whose centre lies
7.9 um from that register, for the new logic of its D input. The gates used and
the nets on their pins are listed below.

================  =========  ======================================================
Spare             Cell       Inputs and output
================  =========  ======================================================
``spare_86_6``    NOR2x1     slot-84 compare (``_016217_``), patch-beat term
                             (``_044406_``); drives ``wrap_fix_1``
``spare_86_4``    NAND2x1    ``wrap_fix_1``, no-LOAD_TARGET and no-reset term
                             (``_044404_``); drives ``wrap_fix_2``, low at the wrap
``spare_86_7``    NOR2x1     old D logic (``_044426_``), ``wrap_fix_2``; drives
                             ``wrap_fix_3``
``spare_86_10``   AO22x1     ``wrap_fix_3``, ``wrap_fix_1``, ``_044426_``,
                             ``wrap_fix_2``; drives ``wrap_fix_4``, the set
                             register's D input
================  =========  ======================================================

The other 964 gates and flops of the 88 groups are left on their tie
nets, and group ``spare_86`` keeps its two inverters, its buffer, one
NAND2, the AOI21, the AOI22 and its flop. The used gates keep their names
and dont_touch, and the floorplan check counts them as function from
release 1.5 on.
