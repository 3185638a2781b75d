..
   ===========================================================================
   place_route_5.rst
   Hold buffers by cause, and the hold ECO on the routed layout
   ===========================================================================

=================================================
Hold buffers by cause, and the hold ECO
=================================================

1 Run
=====

Run 9 (``signoff_2.rst``) placed 5,305 hold buffers, 7.0 % of its 76,208
standard cells. Hold was repaired behind the clock tree and again at the
global route, each time on estimated wires with a 5 ps margin, and with an
early derate of 1.4 on the macros' hold checks to cover a move of about
10 ps at one store bank after routing (``place_route_4.rst`` section 4).
``scripts/report_hold_cells.tcl`` (``make hold-report``) was written to
break the buffers of a layout down by the pin that each serves, and was run
on run 9's database with its extracted parasitics. Run 10 is the layout of
the flow that followed, built by ``make`` from commit ``540d102`` in
1 min 20 s on eight threads.

2 Breakdown of run 9
====================

A hold buffer is followed through any chain of hold buffers to the first
pin that is not a hold buffer's, and is counted in that pin's class. For
each pin the worst hold path over SS and FF was then timed. The table below
gives, per class and pair of clock branches (the clock gates that launch
and capture), the mean of what the capture side asks of the data path
(need: capture clock, hold time and uncertainty, less the launch clock), the
data path's delay, the part of it that the hold buffers add, the slack, and
the slack that the pin would have without them (bare). Every worst path lay
at FF. Short counts the pins whose bare slack is negative.

=======================  ===========  =====  ======  ====  ========  =====  =====  =====
Class                    Branches     Pins   Need    Data  Buffered  Slack  Bare   Short
=======================  ===========  =====  ======  ====  ========  =====  =====  =====
macro input              two gates    1,132  35.8    81.4  71.5      45.6   -25.9  1,118
register data input      from port    215    36.8    64.6  34.3      27.8   -6.4   137
register data input      two gates    1,423  -2.5    25.1  17.4      27.6   10.2   18
scan input               from port    11     37.0    63.4  38.7      26.4   -12.3  10
scan input               same gate    36     -7.3    13.8  13.7      21.1   7.4    0
scan input               two gates    648    -4.7    19.8  19.3      24.4   5.1    100
=======================  ===========  =====  ======  ====  ========  =====  =====  =====

The buffers went 1,725 to macro inputs, 2,493 to register data inputs and
892 to scan inputs. A further 147 serve a gate's input (a mux ahead of a
register), 48 serve pins of two classes, and one macro input is fed from a
port. No buffer serves a clock-gate enable or an
output port. All figures are in ps and come from the report of run 9::

   placed cells 76208, hold cells 5305 (7.0 %), served pins 3620, timed 3466
     macro input                two gates  fast     1132     35.8     81.4     71.5     45.6    -25.9   1118
     register data input        two gates  fast     1423     -2.5     25.1     17.4     27.6     10.2     18

Three causes stand out.

* **Macro inputs** need their buffers: each fakeram input asks 50 ps of
  hold at FF with the SDC's derate, against some 10 ps of data path from its
  channel register. The 1.4 derate then asked another 18 ps a pin, and the
  pins ended with 45.6 ps of slack, 40 ps more than the margin.
* **Register data inputs between clock gates** did not need theirs: 1,405
  of the 1,423 pins would meet hold without them, by 10.2 ps on average.
  The place-and-route tool's hold repair also pads ends that already meet
  the margin narrowly, and the repair at the global route, on wires
  estimated from its guides, added 1,472 of these buffers after the tree
  stage had placed 1,021. Extraction of the routed layout did not confirm
  the misses that the estimate had seen.
* **Scan hops** between two clock gates took 892 buffers, of which only
  100 pins needed one. The chain order already keeps each clock branch's
  flops together within a column (``place_route_2.rst`` section 3), so the
  remaining hops across branches are those at branch and column ends.

Inputs behind a port (register and scan inputs fed from cmd_data, cmd_type,
cmd_valid and scan_in) need theirs too. Their ports have a minimum input
delay of 0 at the mean clock arrival, and the registers' clocks spread
some 35 ps around it.

3 Fix
=====

The flow now repairs hold where the wires are known:

* The macros' 1.4 derate is gone, and the global route stage repairs setup
  only.
* Behind the tree, hold repair takes only the ends that miss on estimated
  wires (margin 0), with the macros' data inputs left out by a hold false
  path that is removed again at once. The estimate is pessimistic at those
  pins, and each of them would take a delay cell more than extraction asks.
  The tool's padding of ends that already meet the margin is turned off
  through its hook in ``tools/``.
* A new stage, ``flow/hold_eco.tcl``, runs on the routed layout. It
  extracts, repairs the ends under the ECO margin, legalizes only the new
  and resized cells (every other cell is locked), removes the wires of
  their nets and routes those again, with the same router gates as the
  detailed route stage.

The ECO margin of 5 ps covers two differences. On run 9 the sign-off's
extraction put the hold slack of the 14,650 ends under 40 ps at most
3.6 ps below the flow's own (median 0.5 ps below, 99 % within 2.3 ps). On
run 10 the ECO's figure after its repair, with the new wires not yet
extracted, was 5.0 ps at FF, and the extraction after its route gave
4.6 ps, a move of 0.4 ps. 3.6 plus 0.4 ps, rounded up by 1 ps, gives 5 ps.

Before routing the flow left two trials. With hold repaired behind the tree
on every end (the macros' inputs included, margin 0), the layout kept 1,653
hold buffers, 1,000 of them on macro inputs at 24.1 ps of mean slack. With
no hold repair before routing, the ECO placed 1,408 buffers, but the
global route's setup repair, which guards the hold of the ends that it
touches, then added 1.0 % of area and 1,760 cells more. The flow keeps the
middle way, which gave the fewest cells.

The ECO stage of run 10 reported::

   hold before the ECO:  slow hold wns -13.6 ps, 19 ends under 5.0 ps  fast hold wns -29.0 ps, 1322 ends under 5.0 ps
   [INFO RSZ-0032] Inserted 1207 hold buffers.
   hold ECO: 1214 new or resized cells, 2374 nets routed again
   hold ECO route: 0 violations left

4 Result
========

The breakdown of run 10 is listed below in the same form.

=======================  ===========  =====  ======  ====  ========  =====  =====  =====
Class                    Branches     Pins   Need    Data  Buffered  Slack  Bare   Short
=======================  ===========  =====  ======  ====  ========  =====  =====  =====
macro input              two gates    839    36.7    53.4  44.4      16.7   -27.8  839
register data input      from port    154    38.3    57.0  31.8      18.7   -13.1  133
register data input      two gates    159    2.4     17.1  12.4      14.7   2.3    15
scan input               from port    7      37.8    58.2  35.6      20.4   -15.2  7
scan input               same gate    2      -3.4    12.5  12.5      16.0   3.5    0
scan input               two gates    235    -0.1    16.5  16.5      16.6   0.2    93
=======================  ===========  =====  ======  ====  ========  =====  =====  =====

The buffers now go 789 to macro inputs, 328 to register data inputs, 242
to scan inputs, 154 to gate inputs and 3 to pins of two classes.

A delay cell adds 12 to 27 ps at FF, so a macro input that lacks 28 ps
takes one or two and lands some 12 ps past the margin. The before-and-after
figures are those of the whole sign-off runs on run 9 (``signoff_2.rst``)
and run 10 (``signoff_3.rst``), and the hold cells those of the report.

=================================  ===========  ===========
Figure                             Run 9        Run 10
=================================  ===========  ===========
Hold cells                         5,305        1,516
Placed cells                       76,208       72,419
Cell area                          10,967 um2   10,747 um2
Power, workload                    70.4 mW      70.5 mW
Hold WNS, FF, func                 +5.9 ps      +2.9 ps
Hold WNS, FF, shift                +5.9 ps      +2.9 ps
Setup WNS, SS                      +22.9 ps     +22.2 ps
SLVT share                         14.85 %      15.63 %
=================================  ===========  ===========

The count fell by 3,789 cells and the whole sign-off run on run 10 passed,
so the change is kept. Power did not fall with it: the buffers took 220
um2, 2 % of the cell area, and the workload's power is mostly that of the
macros (37.4 mW), registers and clock. The scan hops' 242
buffers serve 244 pins, of which 93 need theirs, and the chain order was not
changed. The thinner hold slack is the margin's purpose: the ECO now aims at
5 ps on the flow's extraction in place of the padding that the estimate and
the derate left.

5 Unchecked
===========

The hold of each pin without its buffers is read from the routed paths,
with the buffers' delay taken out, not from a layout without them. The
macros' hold checks rest on their typical-only Liberty with the SDC's
derate, and are estimates.
