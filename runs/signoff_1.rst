..
   ===========================================================================
   signoff_1.rst
   First whole sign-off run on the routed block
   ===========================================================================

=====================================
First whole sign-off run
=====================================

1 Run
=====

The whole sign-off command ran on the layout of ``place_route_4.rst`` (run
8 of the table), with the configuration and constraints of commit
``0c49efa``, on four cores. It took 35 minutes. Of its 34 checks, 27 passed,
5 had nothing to judge and 2 failed::

   FAIL  crossings    3 of 4 items passed, 119 s
           fail other/core_rst_n: core_rst_n: matches no crossing that an
           earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bullfinch: run once
           with --record, and commit it
   SIGNOFF FAIL bullfinch (not signed off): 27 passed; failed: crossings,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Failures by class
===================

**Configuration.** The reset had two crossing entries, one for ``func``
and one for ``shift``. The command searches only the functional mode for
crossings, because shift mode only moves the scan chains, so the shift
entry took nothing and failed. It was removed, and the functional entry
(scheme ``reset``) passes.

**Record.** No earlier run had written ``runs/signoff.csv``. The next run
is made with ``--record`` and the file committed, so that later runs are
held within 2% of these figures.

3 Figures
=========

The main figures of the run are listed below. Figures at the macros rest
on their typical-only Liberty and are estimates.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, worst mode, SS     +16.1 ps
Hold slack, worst mode, FF      +6.0 ps
Synthesized cells               63,306
Cell area                       10,833 um2
Core area                       30,435 um2
Wire length                     423,530 um
Power, workload                 69.3 mW
Static IR drop                  1.85 % (13.0 mV)
Throughput, workload            669 vertices per kcycle
Latency, worst                  23 cycles
==============================  ==================

The drop was read with the supplies fed at 63 points a net, where the
assumed M8 straps of the top cross the block's M7 pins
(``doc/integration.rst`` section 4). With every M7 pin fed over its whole
length it was 0.77 %.

4 Unchecked
===========

DRC ran on 69 of the 345 windows of 10 um, as the command draws them for a
die of this size. The 32,009 markers in rules that stock blocks also break
were not judged. The macros are black boxes in DRC and LVS. The rtl check
left 2,450 of 32,659 compare points, in the lanes' split multipliers, to
20,000 random cycles instead of a proof, and the equivalence check compared
the functional mode only (scan_en at 0).
