..
   ===========================================================================
   signoff_3.rst
   Whole sign-off run on run 10, the final layout
   ===========================================================================

=========================================
Third whole sign-off run: run 10
=========================================

1 Run
=====

After the hold ECO of ``place_route_5.rst``, ``make gds`` and
``make handoff`` built run 10 from commit ``540d102``, and the whole
sign-off command ran on it with ``--record``, on six cores, in 19 minutes.
The locked limits now include the outline fixed at RTL freeze as a goal on
``die_area_um2``. The run ended::

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bullfinch: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The hand-off views were committed in ``handoff/`` after this run started,
so its configuration named no ``[[rebuilt]]`` view yet. The rebuilt check
then ran alone on the same layout and passed 6 of 6. The record file was
committed from this run.

2 Figures
=========

The main figures are listed below beside those of the run before. Figures
at the macros rest on their typical-only Liberty and are estimates.

==============================  ==================  ==================
Figure                          signoff_2 (run 9)   signoff_3 (run 10)
==============================  ==================  ==================
Setup slack, SS                 +22.9 ps            +22.2 ps
Hold slack, FF                  +5.9 ps             +2.9 ps
Hold slack, SS                  +17.5 ps            +11.0 ps
Setup slack, shift, SS          +74.4 ps            +73.2 ps
Clock latency, SS (mean)        263.2 ps            263.7 ps
Clock skew                      24.8 ps             24.5 ps
Port register skew              15.2 ps             15.4 ps
Clock slew at the registers     35.3 ps             37.0 ps
Placed cells                    76,208              72,419
Cell area                       10,967 um2          10,747 um2
Wire length                     442,020 um          438,486 um
Power, workload                 70.4 mW             70.5 mW
Static IR drop                  1.98 % (13.8 mV)    1.96 % (13.7 mV)
Die area                        32,371 um2          32,371 um2
Coverage, lines and branches    100 %, 100 %        100 %, 100 %
Mutants caught                  86.7 %, 85 %        86.7 %, 85 %
==============================  ==================  ==================

Hold at FF is 3 ps thinner, as the hold ECO aims at 5 ps on the flow's
extraction in place of the margin that the estimates and the macro derate
left (``place_route_5.rst`` section 3). Its worst path, in both modes,
runs from lane 2's table address register into ``addr_in[6]`` of its B'
table macro, with no hold cell, at the macro's 50 ps hold check. The worst
scan hop has +3.5 ps.

3 Unchecked
===========

DRC ran on 69 of the 345 windows, and 32,225 markers in rules that stock
blocks also break were not judged. The macros are black boxes in DRC and
LVS. The rtl check left 2,458 of 32,659 compare points in the lanes' split
multipliers to 20,000 random cycles. Equivalence and the rtl check compare
the functional mode (scan_en at 0). The drop assumes the top's M8 plan of
``doc/integration.rst`` section 4. The own checks were run on this layout
in the release run (``release_1.rst``).
