..
   ===========================================================================
   integration.rst
   Notes for placing bullfinch in the shader cluster
   ===========================================================================

================================
Bullfinch integration notes
================================

Bullfinch is delivered as a hard macro, ``bullfinch``, of 227.502 x
142.290 um in ASAP7, placed with its long edge south. It has one clock,
core_clk at 703 ps, one reset, core_rst_n, and 369 signal pins on the
south edge. It uses M1 to M7 and leaves M8 and M9 to the top's power grid.
The layout figures below come from layout run 10, the final layout, built
by ``make`` from commit ``540d102`` (``runs/place_route_5.rst``), and from
the whole sign-off run on it, signoff_3 (``runs/signoff_3.rst``). The
later releases are covered in sections 8 to 11, the compact derivative of
release 1.4, in a smaller outline with other pin positions, in section 11.

1 Views
=======

``make handoff`` writes the views listed below into ``build/handoff`` from
the final layout. The LEF, the Liberty views and the resolved SDC files are
also committed in ``handoff/``, each with a header that names what wrote
it, and ``make views`` copies them there from a new build. The views of
run 10 are those of commit ``fbb9482``.

===================  ==============================================  ==========================================  =========
File                 Content                                         Written by                                  Committed
===================  ==============================================  ==========================================  =========
bullfinch.gds        layout with the kit's cells, macros left empty  copy of ``6_final.gds``                     no
bullfinch.lef        abstract, pins on M5 and M7, obstructions       write_abstract_lef, ``flow/handoff.tcl``    yes
bullfinch_SS.lib     timing model at SS, 0.63 V, 100 C               write_timing_model, ``flow/handoff.tcl``    yes
bullfinch_TT.lib     timing model at TT, 0.70 V, 25 C                write_timing_model, ``flow/handoff.tcl``    yes
bullfinch_FF.lib     timing model at FF, 0.77 V, 0 C                 write_timing_model, ``flow/handoff.tcl``    yes
bullfinch.v          final netlist with the scan chains              copy of ``6_final.v``                       no
bullfinch_slow.spef  parasitics of the final DEF                     OpenRCX, ``flow/handoff_parasitics.tcl``    no
bullfinch_fast.spef  parasitics of the final DEF                     OpenRCX, ``flow/handoff_parasitics.tcl``    no
bullfinch_func.sdc   constraints of mode func, numbers resolved      write_sdc, ``flow/handoff_sdc.tcl``         yes
bullfinch_shift.sdc  constraints of mode shift, numbers resolved     write_sdc, ``flow/handoff_sdc.tcl``         yes
bullfinch.pins       pin order                                       copy of ``doc/bullfinch.pins``              no
===================  ==============================================  ==========================================  =========

The kit has no drawn view of the SRAM macros, so the GDS holds them as
empty cells. Each Liberty view is written in a session of its own corner,
from the functional mode without the ports' driving cells, which a view
would count into every arc. It times the ports from the core_clk pin and
holds the insertion delay as clock-tree path arcs. The parasitics are
extracted by OpenRCX in OpenROAD from the final DEF, as the sign-off
command extracts them. ASAP7 has one set of extraction rules, so
bullfinch_slow.spef and bullfinch_fast.spef hold the same extraction and
differ only in their date line. On run 10 both equal the SS, TT and FF
parasitics of signoff_3 apart from that line. The resolved SDC of each
mode holds every number, and names the register that the port budgets
count from, so the top reads it as it stands.

``make view-timing`` times each Liberty view in a one-instance top against
the routed block and reads each resolved SDC on the final layout. On
run 10, 643 of the 644 figures of single bits agree with the block within
1 ps at SS, TT and FF (``runs/handoff_views.rst`` section 5). The
exception is the setup of cmd_data[6] (8.6 ps apart at SS), which does not
bind its bus. The resolved SDC of mode func gives the slack of signoff_3
(setup +22.2 ps at SS, hold +2.9 ps at FF). The top should time the views
as follows:

* Time the views with a propagated clock. They hold the block's clock-tree
  delay, which an ideal clock at the top takes off every check.
* Keep the top's 5 % derates on cells and nets, applied to the instance.
  The views' check arcs hold the block's derates, but their
  clock-to-output arcs hold no OCV, which the top's derates supply.
* In shift mode every clock gate's test enable is held at 1, and plain
  OpenSTA with the kit's clock gate then passes no rising edge, so the
  21,972 register inputs behind the gates are left untimed. The
  sign-off command times them. A top that times shift mode with the kit's
  Liberty meets the same gap.

2 Pins
======

All 369 signal pins are 0.024 x 0.084 um shapes on M5 at the south edge,
0.480 um apart, in the order of ``doc/bullfinch.pins`` from west to east.
``scripts/check_pin_order.py`` fails on a pin of the hand-off LEF that is
out of that order or off the south edge, and found all 369 in place on
run 10, where no pin moved from run 9. The pin groups are listed below with
the x of their first and last pin centre, the command interface toward the
patch fetch unit in the west and the vertex interface toward the vertex
cache in the east.

=================================  =====  ==========  ==========
Pins                               Count  First (um)  Last (um)
=================================  =====  ==========  ==========
scan_in[0] to scan_in[15]          16     42.684      49.884
cmd_valid, cmd_ready               2      50.364      50.844
cmd_type[0] to cmd_type[1]         2      51.324      51.804
cmd_data[0] to cmd_data[127]       128    52.284      113.244
core_clk, core_rst_n, scan_en      3      113.724     114.684
vtx_valid, vtx_ready               2      115.164     115.644
vtx_tag[0] to vtx_tag[7]           8      116.124     119.484
vtx_data[0] to vtx_data[191]       192    119.964     211.644
scan_out[0] to scan_out[15]        16     212.124     219.324
=================================  =====  ==========  ==========

3 Clock and port budgets
========================

The port budgets of ``constraints/ports.sdc`` are the specification's
targets. Each is the top's share of the cycle (top clock edge to input
pin, or output pin to top capturing edge), counted from the mean arrival
of core_clk at the block's registers. The block's share carries the 21 ps
setup uncertainty and the 5 % derates. Every minimum delay is 0 ps. The
budgets are listed below with the least slack of signoff_3 on run 10
(setup at SS, hold at FF), as ``scripts/report_port_slack.py`` reads it.

=============================  ===  =========  ===========  =================  ===============
Ports                          Dir  Top share  Block share  Driver or load     Slack (ps)
=============================  ===  =========  ===========  =================  ===============
cmd_valid, cmd_type, cmd_data  in   281 ps     422 ps       BUFx2_ASAP7_75t_R  +31.4, +5.0
cmd_ready                      out  281 ps     422 ps       4 fF               +209.1, +76.2
vtx_ready                      in   352 ps     351 ps       BUFx2_ASAP7_75t_R  +68.0, +18.6
vtx_valid, vtx_tag, vtx_data   out  316 ps     387 ps       8 fF               +77.0, +63.6
scan_in, mode func             in   281 ps     422 ps       BUFx2_ASAP7_75t_R  +183.3, +7.7
scan_out, mode func            out  281 ps     422 ps       8 fF               +136.6, +71.4
data ports, mode shift         all  2,000 ps   3,000 ps     as in mode func    +2,609.4, +5.0
=============================  ===  =========  ===========  =================  ===============

core_clk is timed with a BUFx2_ASAP7_75t_R at its pin. Its insertion delay
on run 10 is listed below in ps, from the pin to the clock pins of the
10,368 registers and the 18 macros, each midway between its early and late
arrival. ``scripts/report_clock_latency.tcl`` measured it, one session a
corner, with the extraction of signoff_3, and its register means equal the
sign-off's mean clock arrival. The macro figures are estimates.

=================  ==============  =====  =====  ===========  =====  =====
Corner             Registers mean  Min    Max    Macros mean  Min    Max
=================  ==============  =====  =====  ===========  =====  =====
SS, 0.63 V, 100 C  263.7           247.5  271.9  266.4        262.1  269.1
TT, 0.70 V, 25 C   194.5           178.7  202.3  195.4        193.1  198.9
FF, 0.77 V, 0 C    155.0           140.0  162.5  154.8        151.9  158.9
=================  ==============  =====  =====  ===========  =====  =====

The top must balance its registers on the command and vertex interfaces to
the register mean of each corner. A top register clocked earlier or later
than that moves the difference between its own share and the block's.

The least hold slack inside the block at FF is small: +2.9 ps in releases
1.0 and 1.1, +3.6 ps in release 1.2 and +2.8 ps in release 1.3 (the
release runs of ``runs/release_4.rst`` and ``runs/release_5.rst``). A top
that drives core_clk with another slew than the BUFx2_ASAP7_75t_R, or
times the block flat from its netlist and parasitics, must time the
block's internal hold at FF again and repair any miss inside the block.

4 Power
=======

The supply pins are 21 VDD and 21 VSS straps on M7 (``flow/settings.tcl``,
``flow/pdn.tcl``), 0.544 um wide, from y = 2.151 to 140.139 um, with
centres at x = 6.480 + 10.8 k um for VDD and 5.456 + 10.8 k um for VSS
(k = 0 to 20), so each VSS strap stands 0.480 um west of a VDD strap.

The drop analysis assumes the top's M8 straps below and feeds the block
only where they cross its M7 pins, at 63 points a net, which
``scripts/power_sources.py`` writes into ``signoff/bullfinch.power.toml``.
A top with another M8 plan must recompute the drop.

=====  ==========  ========  ===========================
Net    Direction   Pitch     Straps over the block, y
=====  ==========  ========  ===========================
VDD    horizontal  43.2 um   10.8, 54.0 and 97.2 um
VSS    horizontal  43.2 um   32.4, 75.6 and 118.8 um
=====  ==========  ========  ===========================

The drops of the block and the top add, so the specification's 3 % per
rail (21 mV at 0.70 V) is shared between the two levels. The block's share
below is the worst static drop of the sign-off's ir check in signoff_3 on
run 10, with 70.5 mW of workload power, and the top keeps the rest. That
power holds 37.4 mW in the macros, their typical Liberty power plus
1.5 mW per fakeram_256x64 and 0.8 mW per fakeram7_128x64, so both shares
are estimates.

=====  ================  ================
Rail   Block (run 10)    Left for the top
=====  ================  ================
VDD    1.96 % (13.7 mV)  1.04 % (7.3 mV)
VSS    1.34 % (9.4 mV)   1.66 % (11.6 mV)
=====  ================  ================

5 Reset
=======

core_rst_n is active low and asynchronous to core_clk. It enters a
two-flop synchronizer, and since the scan flops have no reset pin, the
internal reset is asserted and released at clock edges, so core_clk must
run during reset. core_rst_n must be held low for at least 8 cycles of
core_clk with scan_en low (``doc/specification.rst`` section 7).
cmd_ready and vtx_valid are low from the first cycle of the internal
reset, cmd_ready rises in the fourth cycle after release at the latest,
and the macros keep their contents.

The constraints bound the path from the pin to the first synchronizer flop
to 150 ps without clock latency, to keep that flop beside its pin. On
run 10 it takes 42.5 ps plus 34.3 ps of setup at SS, leaving 73.2 ps
(signoff_3). The Liberty views of every release keep the setup and hold
arcs of that flop on core_rst_n against core_clk, so the top must set
core_rst_n as a false path, or its hold repair may pad the reset net. The
synchronizer absorbs any arrival time.

6 Scan
======

In release 1.0 the 10,368 registers are scan flops in 16 chains of 648,
from scan_in[k] to scan_out[k], that shift while scan_en is high. Every
hop inverts, because the scan flop has only an inverted output, so a chain
passes its input unchanged. ``scripts/check_scan_shift.py`` simulated the
final netlist of run 10 through all 16 chains and found 648 flops in each,
with that polarity (``doc/checks.rst``). Shift runs at 5.0 ns (200 MHz),
and capture uses the functional clock and constraints. Shift timing passed
signoff_3 at every corner. Its least hold slack is +2.9 ps at FF, at the
address input of a table macro, and +3.5 ps on a scan hop.

scan_en must settle before the first shift edge and stay high through
shift, and be low and settled before the capture edge and through capture.
The sign-off modes hold it constant, and only the flow's constraints time
it, at a 281 ps input delay (``constraints/flow.sdc``). It must therefore
reach the pin 422 ps before the mean register arrival of the first edge
that is to see it, and may change from that of the edge before. On run 10
its paths meet this with +24.9 ps of setup slack at SS and +22.0 ps of
hold slack at FF, both at the chip enable of a table macro
(``scripts/report_scan_enable.tcl``, extraction of signoff_3).

The SRAM macros are not in the chains. scan_en opens their clock gates,
but every chip enable is held low from the first shift edge until the
internal reset that follows the shift has been released
(``doc/specification.rst`` section 8), so neither the shift nor the
registers that it leaves in any state can read or write a macro, and
their contents survive the shift, the capture cycles and the reset. The
kit's macro model drives unknown read data after an edge with the enable
low, so the registers behind the macros capture unknown values in every
capture cycle. The two flops of the reset synchronizer and the two of the
macro hold are plain flops outside the chains, so scan can neither set
nor observe them. A production test that loads words, shifts, resets and
reads them back covers the hold, as ``scripts/check_macro_hold.py`` does
in simulation. Releases 1.0 to 1.5 hold the chip enables only while
scan_en is high, and a shift can leave a write that their macros then
perform (``doc/release.rst``).

core_rst_n may stay low through the shift, and it may also fall after the
shift. Either way the block must be reset after the last shift edge before
functional use, with core_rst_n low for at least 8 cycles of core_clk
counted after that edge, with scan_en low (section 5). Until that reset,
the macros stay disabled. In functional use scan_en must stay low, since a
single edge that samples it high disables the macros until the next reset.
While scan_en is high, and until the reset after the shift has ended, the
block takes no packet and gives no vertex, whatever cmd_ready and
vtx_valid show, and its command and vertex inputs are free.

7 Estimates
===========

The macros have a typical Liberty view only, which every corner uses, so
the slack at their pins (taken with a 10 % derate), the insertion delay at
their clock pins, their power and the static drop are estimates.

8 Release 1.1
=============

Release 1.1 adds the orientation flag, bit 24 of the evaluate packet
(``doc/interface.rst`` section 5). A shader cluster that draws a mirrored
instance sets the flag on its evaluates and no longer negates the normals
that it receives. Release 1.0 ignores the bit, so a stream with the flag
at 0 runs unchanged on both releases.

The views of release 1.1 are built by ``make eco-handoff`` into
``build/eco1/handoff`` and committed in ``handoff/1.1/``. Its pins, pin
order, outline and resolved SDC are those of release 1.0: the pin sections
of the two LEF views are identical, and the obstructions differ where the
ECO's wires run. The Liberty views differ from those of release 1.0 by at
most 3.1 ps in any table entry, on a setup or hold constraint, and by
7.8 um2 of cell area, so a top timed with the views of release 1.0 keeps
its figures within that margin. Each of the 16 scan chains holds 649
flops in release 1.1, against 648 in release 1.0, so a pattern set needs
one more shift cycle, and with an odd count of inverting hops each chain
passes its input inverted. The figures of the ECO layout are given in
``runs/eco_1.rst``.

9 Release 1.2
=============

Release 1.2 is release 1.1 with smaller drives and higher threshold
voltages on the cells that had slack (``runs/eco_2.rst``). Its function,
pins, pin order, outline, scan chains (16 x 649 flops) and resolved SDC
are those of release 1.1, and its views are built by ``make eco2-handoff``
into ``build/eco2/handoff`` and committed in ``handoff/1.2/``.

A top sees three changes. The block draws less power on the workload
(``runs/eco_2.rst`` section 6 gives the figures), so the top's power
budget and drop analysis may use the lower figure. The layout now holds
about 29,300 RVT cells, where release 1.1 had seven clock gates of RVT,
so the RVT implant layers of the kit's cells cover much of the block in
the top's GDS and decks. The Liberty views differ from those of release
1.1 as below, compared at the first entry of each table (the smallest
slew and load).

============================  ===============================================
Arc                           Change from release 1.1
============================  ===============================================
clock to vertex outputs       -1.9 to +0.7 ps at SS, -1.5 to +0.6 ps at FF
setup of command inputs       -2.1 to +2.5 ps at SS, -1.0 to +0.8 ps at FF
hold of command inputs        -1.1 to +2.0 ps at SS, -0.5 to +0.8 ps at FF
clock tree path, pulse width  within 1.0 ps
minimum period                +18.9 ps at SS, +18.3 ps at FF
============================  ===============================================

The cells between the command and vertex ports and their registers were
kept as they are, so the boundary changes only through the clock leaves
of those registers, which carry resized flops. The minimum period grows
because the recovery spends setup slack inside the block, which the
block's own sign-off still meets. A top that was timed with the views of
release 1.1 must be timed again with those of release 1.2.

10 Release 1.3, the 1.6 GHz grade
=================================

Release 1.3 is the 1.6 GHz grade, ``bullfinch_1600``, for parts that run
core_clk at 625 ps (``doc/specification.rst`` section 13). It has the
function of release 1.1, and the same cell name ``bullfinch``, outline,
pins, pin order, supply straps and macro places as release 1.0: the pin
sections of its LEF equal those of ``handoff/bullfinch.lef``, and the
sign-off's ``frozen`` check holds its ports, pins, pin order and outline
to release 1.0's final DEF. A shader cluster therefore takes either grade
in the same place. Its views are built by ``make grade-handoff`` into
``build/bullfinch_1600/handoff``, with the files of section 1, and the
LEF, Liberty and resolved SDC are committed in ``handoff/1.3/``. Its
figures come from layout run 17 and its sign-off (``runs/speed_grade.rst``).

A top that takes the grade changes the following.

* core_clk runs at 625 ps, with the uncertainty and derates of section 3.
* The top's share of each port shrinks with the period, as listed below
  with the change from release 1.0 in parentheses, and so does the
  block's.
* The top balances its port registers to the grade's insertion delay,
  given below, which is longer than release 1.0's.
* The power budget and the drop analysis take the grade's power.
* The top is timed with the Liberty views and the resolved SDC of
  ``handoff/1.3/``. The grade's block has other cells, so the views of the
  1.422 GHz releases do not serve it.

The budgets of ``constraints/bullfinch_1600/ports.sdc`` are listed below
with the least slack of the grade's sign-off on run 17 (setup at SS, hold
at FF).

=============================  ===  ==================  ===========  ================
Ports                          Dir  Top share           Block share  Slack (ps)
=============================  ===  ==================  ===========  ================
cmd_valid, cmd_type, cmd_data  in   250 ps (-31)        375 ps       +47.9, +2.8
cmd_ready                      out  250 ps (-31)        375 ps       +178.5, +68.1
vtx_ready                      in   312.5 ps (-39.5)    312.5 ps     +38.7, +15.6
vtx_valid, vtx_tag, vtx_data   out  281.25 ps (-34.75)  343.75 ps    +102.2, +61.8
scan_in, mode func             in   250 ps (-31)        375 ps       +135.6, +10.9
scan_out, mode func            out  250 ps (-31)        375 ps       +119.8, +68.7
=============================  ===  ==================  ===========  ================

Mode ``shift`` is that of release 1.0. scan_en keeps 40 % of the period in
the flow's constraints, 250 ps, and its paths meet this with +16.0 ps of
setup at SS and +11.4 ps of hold at FF, both at a table macro's chip
enable (``scripts/report_scan_enable.tcl`` on the hand-off SPEF).

The insertion delay of core_clk on run 17 is listed below in ps, from the
pin to the clock pins of the 10,384 registers and the 18 macros, each
midway between its early and late arrival
(``scripts/report_clock_latency.tcl`` on the hand-off SPEF, one session a
corner). The macro figures are estimates.

=================  ==============  =====  =====  ===========  =====  =====
Corner             Registers mean  Min    Max    Macros mean  Min    Max
=================  ==============  =====  =====  ===========  =====  =====
SS, 0.63 V, 100 C  279.2           269.2  290.0  279.6        262.6  286.8
TT, 0.70 V, 25 C   205.4           197.6  212.7  205.5        193.6  210.7
FF, 0.77 V, 0 C    163.0           156.5  169.2  163.0        153.8  167.0
=================  ==============  =====  =====  ===========  =====  =====

On the workload at TT and 1.6 GHz the grade draws 80.58 mW, of which
41.85 mW are the macros at the estimates of 1.69 mW per fakeram_256x64 and
0.90 mW per fakeram7_128x64, and 38.73 mW the logic, against 70.5 mW for
release 1.0 at 1.422 GHz. The block's static drop is 1.994 % (13.96 mV) on
VDD, fed at the M8 crossings of section 4, which leaves 1.006 % to the top.
The grade holds 24,059 SLVT cells, 31.52 % of its standard cells, so the
SLVT implant covers more of the block than in release 1.0. Its scan chains
hold 649 flops each, as in release 1.1. Hold at FF is +2.8 ps at worst, on
a command input register, so a top that clocks its command registers
earlier than the register mean above by more than that needs hold cells
on its side.

11 Release 1.4, the compact derivative
======================================

Release 1.4 is the compact derivative, ``bullfinch_compact``, for parts
that give each shader cluster's Bullfinch 10 % less die. It has the
function, clock, constraints and port budgets of release 1.1 and the cell
name ``bullfinch``, in a die of 215.568 x 134.730 um (29,043.5 um2, long
edge south) instead of 227.502 x 142.290 um. The ports and their order on
the south edge are those of release 1.0, which the sign-off's ``frozen``
check holds to release 1.0's final DEF, but the pins stand closer and the
supply straps are fewer. Its views are built by ``make compact-handoff``
into ``build/bullfinch_compact/handoff``, with the files of section 1, and
the LEF, Liberty and resolved SDC are committed in ``handoff/1.4/``. Its
figures come from layout run 20 and its sign-off (``runs/compact.rst``).

A top that takes the derivative changes the following.

* The block's place in the cluster shrinks to the new outline, and the
  channel to the vertex cache and the patch fetch unit follows the pins
  below.
* The top's wires to the 369 pins land at a pitch of 0.432 um (nine M5
  tracks) instead of 0.480 um.
* The top's M8 straps cross 20 VDD and 20 VSS M7 pins instead of 21 of
  each, at the x given below. The M8 plan of section 4 keeps its pitch
  and offsets.
* The top balances its port registers to the derivative's insertion
  delay, given below, which is about 11 ps shorter than release 1.0's.
* The top is timed with the views of ``handoff/1.4/``. The derivative has
  other cells and places, so the views of the other releases do not
  serve it.

The pins are 0.024 x 0.084 um shapes on M5 at the south edge, in the
order of ``doc/bullfinch.pins``. The pin groups are listed below with the
x of their first and last pin centre.

=================================  =====  ==========  ==========
Pins                               Count  First (um)  Last (um)
=================================  =====  ==========  ==========
scan_in[0] to scan_in[15]          16     43.836      50.316
cmd_valid, cmd_ready               2      50.748      51.180
cmd_type[0] to cmd_type[1]         2      51.612      52.044
cmd_data[0] to cmd_data[127]       128    52.476      107.340
core_clk, core_rst_n, scan_en      3      107.772     108.636
vtx_valid, vtx_ready               2      109.068     109.500
vtx_tag[0] to vtx_tag[7]           8      109.932     112.956
vtx_data[0] to vtx_data[191]       192    113.388     195.900
scan_out[0] to scan_out[15]        16     196.332     202.812
=================================  =====  ==========  ==========

The supply pins are 0.544 um wide M7 straps from y = 2.151 to 132.579 um,
with centres at x = 5.424 + 10.8 k um for VDD and 4.400 + 10.8 k um for
VSS (k = 0 to 19). With VDD M8 straps at y = 10.8, 54.0 and 97.2 um and
VSS straps at 32.4, 75.6 and 118.8 um, as in section 4, the block is fed
at 60 crossings a net (``signoff/bullfinch_compact.power.toml``).

The budgets are those of section 3. The least slack of the derivative's
sign-off on run 20 is listed below (setup at SS, hold at FF).

=============================  ===  =========  ===========  ===============
Ports                          Dir  Top share  Block share  Slack (ps)
=============================  ===  =========  ===========  ===============
cmd_valid, cmd_type, cmd_data  in   281 ps     422 ps       +44.2, +13.1
cmd_ready                      out  281 ps     422 ps       +209.7, +72.2
vtx_ready                      in   352 ps     351 ps       +37.9, +17.5
vtx_valid, vtx_tag, vtx_data   out  316 ps     387 ps       +143.9, +60.1
scan_in, mode func             in   281 ps     422 ps       +167.3, +14.7
scan_out, mode func            out  281 ps     422 ps       +149.0, +60.1
=============================  ===  =========  ===========  ===============

The insertion delay of core_clk on run 20 is listed below in ps, from the
pin to the clock pins of the 10,472 registers (the 88 spare flops among
them) and the 18 macros, each midway between its early and late arrival
(``scripts/report_clock_latency.tcl`` on the hand-off SPEF, one session a
corner). The macro figures are estimates.

=================  ==============  =====  =====  ===========  =====  =====
Corner             Registers mean  Min    Max    Macros mean  Min    Max
=================  ==============  =====  =====  ===========  =====  =====
SS, 0.63 V, 100 C  252.2           237.6  265.7  252.7        245.2  256.6
TT, 0.70 V, 25 C   186.1           174.8  197.1  186.0        180.9  190.3
FF, 0.77 V, 0 C    148.5           139.1  157.7  148.1        144.3  152.6
=================  ==============  =====  =====  ===========  =====  =====

On the workload at TT the derivative draws 69.97 mW, of which 37.44 mW
are the macros at the estimates of section 4 and 32.53 mW the logic,
0.58 mW of it for the spare cells and the clock buffers that serve only
them. The block's static drop is 2.03 % (14.2 mV) on VDD, which leaves
0.97 % to the top. Hold at FF is +3.2 ps at worst, on a scan hop inside
lane 0, so the note at the end of section 3 holds for the derivative as
well.

The derivative carries 88 spare gate groups for a metal-only fix, placed
as ``doc/floorplan.rst`` section 9.5 describes, with every function cell
within 20 um of a group. Their instance names start with ``spare_``, their
gates' outputs are open, and their flops are clocked by core_clk with D
tied low. A top that runs its own equivalence or scan checks on the
netlist must leave them out by that name.

12 Release 1.5, the metal-only fix
==================================

Release 1.5, ``bullfinch_compact-eco1``, is release 1.4 with the load set
changing at the slot wrap (``doc/interface.rst`` section 10). It is a
metal-only change of release 1.4's layout: every cell, tap and filler,
the clock tree, the pins and the outline are those of release 1.4, and
the masks below V1 and above M4 are unchanged (``runs/compact_eco_1.rst``).
Its views are built by ``make fix-handoff`` into
``build/compact_eco1/handoff``, and the LEF, Liberty and resolved SDC are
committed in ``handoff/1.5/``.

A top that takes release 1.5 in place of release 1.4 changes the
following.

* The GDS, netlist, Liberty and LEF are those of ``handoff/1.5/`` and
  ``make fix-handoff``. The LEF has every pin of release 1.4 with the same
  shapes, and lists the two supply pins first.
* The command stream may now rely on the set change at the wrap. A driver
  that reloads more than 85 patches after one LOAD_TARGET write gets the
  86th in slot 0 of the other set, where release 1.4 overwrites slot 0 of
  the same set. A driver that writes LOAD_TARGET before every patch, or
  at least every 85 patches, sees no difference.
* Four spare gates of group ``spare_86`` (``spare_86_4``, ``_6``, ``_7``
  and ``_10``) now drive the set register's D input. A top that leaves the
  spare cells out of its own equivalence or scan checks by name must keep
  these four in.

The floorplan, pin places, supply straps, M8 plan, budgets and insertion
delay of section 11 hold unchanged, since the fix moved no cell and
rerouted no clock or supply net. Sign-off on run 21 gives the setup and
hold slack of run 20 (+23.1 ps at SS, +3.2 ps at FF), 69.97 mW on the
workload and 2.03 % of drop on VDD.

13 Release 1.6
==============

Release 1.6 is the compact derivative laid out anew with the function of
release 1.5 and the macro hold of section 6 (``doc/release.rst`` section
1). Its outline, pins, pin order, supply straps and M8 plan are those of
section 11, and its LEF has all 371 pin blocks of release 1.5 with the
same shapes. Its views are built by ``make handoff`` into
``build/bullfinch_compact/handoff``, and the LEF, Liberty and resolved
SDC are committed in ``handoff/1.6/``.

A top that takes release 1.6 in place of release 1.5 changes the
following.

* The GDS, netlist, Liberty and LEF are those of ``handoff/1.6/`` and
  ``make handoff``. The layout is new, so the views of releases 1.4 and
  1.5 do not serve it.
* The macros keep their contents through a shift and the reset after it,
  and the reset of section 6 after the last shift edge makes them usable
  again. The reload that releases 1.0 to 1.5 need after a shift can go.
* The scan chains hold 10,382 flops, 649 in chains 0 to 13 and 648 in
  chains 14 and 15, in a new order, so test patterns are generated anew.
  The reset synchronizer and the macro hold are four plain flops outside
  the chains, and the 88 spare flops stay outside them as in release 1.4.
* The spare gate groups are 88, with the names and kinds of release 1.4
  at new places, all unused.

The budgets are those of section 3. The least slack of the sign-off on
run 22 is listed below (setup at SS, hold at FF).

=============================  ===  =========  ===========  ===============
Ports                          Dir  Top share  Block share  Slack (ps)
=============================  ===  =========  ===========  ===============
cmd_valid, cmd_type, cmd_data  in   281 ps     422 ps       +56.9, +3.7
cmd_ready                      out  281 ps     422 ps       +182.5, +85.3
vtx_ready                      in   352 ps     351 ps       +42.1, +13.9
vtx_valid, vtx_tag, vtx_data   out  316 ps     387 ps       +110.6, +60.5
scan_in, mode func             in   281 ps     422 ps       +175.3, +1.4
scan_out, mode func            out  281 ps     422 ps       +139.1, +73.6
=============================  ===  =========  ===========  ===============

The insertion delay of core_clk on run 22 is listed below in ps, from the
pin to the clock pins of the 10,474 registers (the 88 spare flops and the
four plain flops among them) and the 18 macros, each midway between its
early and late arrival (``scripts/report_clock_latency.tcl`` on the
hand-off SPEF, one session a corner). The macro figures are estimates.

=================  ==============  =====  =====  ===========  =====  =====
Corner             Registers mean  Min    Max    Macros mean  Min    Max
=================  ==============  =====  =====  ===========  =====  =====
SS, 0.63 V, 100 C  250.2           238.8  263.8  248.6        242.2  255.0
TT, 0.70 V, 25 C   185.3           177.9  197.6  184.2        178.6  190.6
FF, 0.77 V, 0 C    148.2           141.6  159.9  147.1        142.0  153.8
=================  ==============  =====  =====  ===========  =====  =====

On the workload at TT release 1.6 draws 70.69 mW, of which 37.43 mW are
the macros at the estimates of section 4 and 33.26 mW the logic. The
block's static drop is 1.92 % (13.4 mV) on VDD, which leaves 1.08 % to
the top. Hold at FF is +1.4 ps at worst, from scan_in[7] in mode
``func``, and +3.7 ps at the command inputs, so a top that meets the
budgets of section 3 with its own hold margin keeps the block's.
