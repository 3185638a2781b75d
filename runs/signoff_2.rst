..
   ===========================================================================
   signoff_2.rst
   Whole sign-off run on the layout that make built
   ===========================================================================

=========================================
Second whole sign-off run: signed off
=========================================

1 Run
=====

After ``signoff_1.rst`` the shift-mode crossing entry was removed, the
flow gained its failure gates, and the outline was fixed at RTL freeze.
``make handoff`` then rebuilt the block from the committed files of commit
``f3d6d63`` (RTL of ``96519c1``) into run 9 of the table, in about six
minutes on eight threads. The whole sign-off command ran on that layout
with ``--record``, on four cores, in 29 minutes, and ended::

   SIGNOFF PASS bullfinch: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv``, against which later runs are
held within 2%. Every own check of ``doc/checks.rst`` passed on the same
layout, as did the four-state runs of the testbench.

``make signoff`` then repeated the whole run on the same layout, its
stages kept by their stamps, followed by the four-state runs and every own
check. It took 16 minutes on all cores and ended with
``SIGNOFF PASS bullfinch: 29 passed``, the record check included, and
every own check passed. A run with ``--release``, which applies the
release bars and allows nothing open, passed alike
(``SIGNOFF PASS bullfinch: 29 passed``).

2 Figures
=========

The main figures of the run are listed below, with those of the first
run for comparison. Figures at the macros rest on their typical-only
Liberty and are estimates.

==============================  ==================  ==================
Figure                          signoff_1 (run 8)   signoff_2 (run 9)
==============================  ==================  ==================
Setup slack, SS                 +16.1 ps            +22.9 ps
Hold slack, FF                  +6.0 ps             +5.9 ps
Setup slack, shift, SS          +101.2 ps           +74.4 ps
Clock latency, SS (mean)        255.1 ps            263.2 ps
Clock skew                      26.9 ps             24.8 ps
Port register skew              9.7 ps              15.2 ps
Clock slew at the registers     33.1 ps             35.3 ps
Placed cells                    76,685              76,208
Cell area                       10,833 um2          10,967 um2
Wire length                     423,530 um          442,020 um
Power, workload                 69.3 mW             70.4 mW
Static IR drop                  1.85 %              1.98 % (13.8 mV)
Coverage, lines and branches    100 %, 100 %        100 %, 100 %
Mutants caught                  86.7 %, 85 %        86.7 %, 85 %
==============================  ==================  ==================

In both runs the shift-mode setup slack is that of the reset bound into
the first synchronizer stage. It is lower on run 9 because the flow kept
the smallest buffer on core_rst_n there (``closure_1.rst``).

3 Own checks
============

The own checks ran on run 9 with the results below.

=================================  ==============================================
Check                              Result
=================================  ==============================================
floorplan and scan targets         12 of 12, utilization 62.00 %, aspect 1.599
pin order against the LEF          369 of 369 in place on the south edge
SLVT share                         14.85 % of 76,208 cells
scan shift, 16 chains              648 flops each, every pattern out in 648 cycles
four-state reset, final netlist    cmd_ready and vtx_valid known after release
clock-tree slew, SS, TT, FF        49.7, 35.5, 31.2 ps, both modes
stall path, pin to register        +110.2 ps setup at SS, +34.3 ps hold at FF
stall path, register to enables    +101.8 ps setup at SS, +99.3 ps hold at FF
=================================  ==============================================

The macro skew report (``scripts/report_macro_skew.tcl``) gave each
macro's clock 15 to 31 ps after that of its address register at FF, and
36 to 53 ps at SS, from the buffer behind each macro's own gate. Hold
repair covers the difference. The worst hold slack into a macro input is
in the finish stage's report.

4 Unchecked
===========

DRC ran on 69 of the 345 windows, and 33,037 markers in rules that stock
blocks also break were not judged. The macros are black boxes in DRC and
LVS. The rtl check left 2,457 of 32,659 compare points in the lanes' split
multipliers to 20,000 random cycles. Equivalence and the rtl check compare
the functional mode (scan_en at 0), and the scan mode rests on the scan
shift simulation. The drop assumes the top's M8 plan of
``doc/integration.rst`` section 4.
