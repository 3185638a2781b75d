..
   ===========================================================================
   synthesis.rst
   Trial synthesis at one to four lanes
   ===========================================================================

=====================================
Trial synthesis and lane count
=====================================

1 Runs
======

The complete RTL was synthesized at L = 1, 2, 3 and 4 by overriding the
``LANES`` parameter of the top. The figures come from commit ``33fa5a9``
(RTL as of ``7c2642f``), with the script and constraints of that commit:
SS Liberty at 0.63 V and 100 C, LVT with SLVT, core_clk at 703 ps with
``constraints/flow.sdc``, registers kept by name. Each run took 5 to 9 s
on four threads, each from the synthesis script ``tools/synth.tcl`` with
the lane count as its second argument.

Synthesis reported the clock as met at every L, by its estimate of the
layout (wires, clock tree and port buffers). At L = 3 it printed::

   Note: [FLOW-040] 51067 cells, 8347 of them registers, area 15425.9; the clock
     of 703 ps is met with 8 ps to spare, by an estimate of the layout (wires,
     clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from g_lane[2].u_lane.weight_bd[2][5]$_DFF_P_/QN
     to g_lane[2].u_lane.bd_upper[2][19]$_DFF_P_/D

2 Results
=========

The table below gives the synthesized netlist at each lane count. Cells
are standard cells without the macros, and the area includes the macros
(688 um2 for each fakeram_256x64, 344 um2 for each fakeram7_128x64). The
slack is the synthesis estimate of the layout at SS.

=====  ========  ======  =========  ==========  ===========  ====  ==========
L      Cells     Macros  Registers  Area (um2)  Cells (um2)  SLVT  Slack (ps)
=====  ========  ======  =========  ==========  ===========  ====  ==========
1      26,148    12      4,303      10,569      3,689        20%   +1
2      38,508    14      6,325      12,987      5,420        19%   +2
3      51,051    16      8,347      15,426      7,170        21%   +8
4      63,306    18      10,368     17,829      8,885        19%   +6
=====  ========  ======  =========  ==========  ===========  ====  ==========

Each lane adds about 12,400 cells and 2,020 registers, and the rest of the
block is about 13,800 cells.

3 Lane count
============

Placed cells are estimated as 1.10 times the synthesized cells. A trial
placement of the L = 3 and L = 4 netlists (section 5) added 1.4 to 2.0% in
repair buffers alone. The clock tree, hold buffers at FF on some 8,000 to
10,000 flops, tie cells and port buffers are expected to add 5 to 10% more,
and the middle of the usual 5 to 15% is taken for the whole. Tap and filler
cells are not counted. The estimates are given below.

=====  ====================  ===============
L      Placed cells (x1.10)  From 86,000
=====  ====================  ===============
1      28,800                -67%
2      42,400                -51%
3      56,200                -35%
4      69,600                -19%
=====  ====================  ===============

L = 4 comes nearest to 86,000 placed cells, with about 69,600 and 18
macros, and no lane count in the allowed range reaches 86,000. At 1.15 it
would be 72,800. Reaching 86,000 would take about L = 5.

The block is smaller than planned in every unit. The table below compares
the planned estimates with a trial at L = 3 in which the units were kept as
modules (51,999 cells in all). Cells are standard cells without macros.

======================  =============  ===============
Unit                    Planned        Synthesized
======================  =============  ===============
command_front_end       6,000          1,021
control_point_store     4,000          1,704
weight_table (each)     600            695
row_stage               16,000         10,952
lane (each)             17,000         11,164
vertex_output           5,000          2,011
clocking and reset      2,000          41
======================  =============  ===============

The planned row stage and lane figures include their weight tables, which
are listed on their own here. The clock gates are counted in the units
that instantiate them.

4 Timing estimate at SS
=======================

Synthesis met 703 ps at every L by its own estimate, with 1 to 8 ps to
spare. At every L its latest path is a lane multiply, from a held weight or
partial register into a product half register. The row-stage multiply
behind the phase select ``u_row_stage.delay_phase`` follows within a few
picoseconds (11.5 ps of slack at L = 3). The port paths keep 50 ps or more.

5 Worst paths by unit
=====================

To see which units bind, the L = 3 and L = 4 netlists were placed in a
trial: a core at 55% utilization and 1.6:1, the macros placed by global
placement with the cells, ideal clocks, placement parasitics and the kit's
wire values, at SS with the derates of ``constraints/flow.sdc``. The slack
of each unit's worst endpoint (register data pins, macro inputs and clock
gate enables) is given below, after buffering and sizing for slew alone and
after setup repair.

=====================  =================  =================
Unit (L = 3)           Before repair      After repair
=====================  =================  =================
u_row_stage            -154 ps            +24 ps
g_lane[0]              -38 ps             +19 ps
g_lane[1]              -48 ps             +20 ps
g_lane[2]              -65 ps             +20 ps
u_store                +57 ps             +103 ps
u_front_end            +74 ps             +74 ps
u_vertex_output        +109 ps            +169 ps
vtx_ready to gates     +129 ps            +172 ps
stall register to      +200 ps            +255 ps
gate enables
=====================  =================  =================

The row stage binds. Its worst path starts at the phase select register
``u_row_stage.delay_phase[2][0]``, which fans out through buffers to the
operand multiplexers in front of the sixteen multipliers::

   6    9.2   87.8   77.8   77.8 v u_row_stage.delay_phase[2][0]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
  21   24.2   81.2   72.4  150.1 v _067008_/Y (BUFx3_ASAP7_75t_L)
  12   16.3   32.4   32.0  233.0 v _080181_/Y (AND2x6_ASAP7_75t_SL)
  18   16.2   91.8   57.6  290.6 ^ _080182_/Y (INVx2_ASAP7_75t_SL)
                             -153.8   slack (VIOLATED)

In the lanes the worst paths run from the held weight and partial
registers into the first half of each 18x12 product. At L = 4 the picture
is the same (row stage -128 ps, lanes -31 to -82 ps before repair, every
unit +18 ps or more after it). After repair SLVT was 23% of the cells at
L = 3 and 24% at L = 4.

6 Not checked
=============

The trial placement had no floorplan, no clock tree, no hold repair and no
routing, so its slacks show where the margin is and are not sign-off
figures. The macros' timing rests on their typical-only Liberty and is an
estimate. Synthesis warned at every L (FLOW-064) that a four-state
simulation of the netlist from power-up can show x at some macro pins and
at vtx_tag where the RTL has a value, through choices whose select is not
yet reset. This was not simulated here.
