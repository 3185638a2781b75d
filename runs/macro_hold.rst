..
   ===========================================================================
   macro_hold.rst
   The macro writes after a scan shift, and layout run 22
   ===========================================================================

==========================================
Macro hold after a shift, release 1.6
==========================================

Releases 1.0 to 1.5 write their SRAM macros at the first clock edges after
a scan shift, with the address and data that the shift left in the bank
channels and weight tables. The mend holds every chip enable low from the
first shift edge until the internal reset after the shift has been
released. It was laid out anew as run 22, the layout of release 1.6, from
the frozen RTL with the three patches of ``eco/`` and the compact
derivative's flow and settings, with eight threads.

1 Fault
=======

The SRAM wrappers held the chip enable off with scan_en alone. Every flop
that decides whether a macro is written at the next edge is a scan flop:
the access and write bits, address and write data of ``bank_channel``, the
pending bits and request registers of ``weight_table``, the stall register
behind ``advance``, the reset synchronizer and the unit reset registers.
At the first edges with scan_en low, the macro clock gates open (through
``advance`` or through the reset term) and the macro performs the write
that the pattern names. Holding core_rst_n low does not help, because the
internal reset is three scan flops deep.

``scripts/check_macro_hold.py`` shows it on the final netlist of release
1.5 (run 21). It loads two words by packets, shifts a pattern that leaves
a write pending in every bank and table, resets as ``doc/integration.rst``
section 6 asks, with core_rst_n low through the shift (scenario a) and
with the reset after it (scenario b), and compares every macro word. Some
lines of its output follow.

.. code-block:: text

   build/compact_eco1/6_final.v: 74958 cells, 18 macros, 16 chains of 649 to 649 flops, 88 unused spare flops
   shift: 649 cycles, 872 flops set to their targets
   FAIL  scenario a, scan_en falls with core_rst_n low, released 12 cycles later: 18 words changed, 18 writes after the shift began, in 18 macros
           write g_lane[0].u_lane.u_weights.u_b_macro.u_macro word 9 = 00000123456789ab, edge 1 after scan_en fell
           write u_store.g_row[0].u_channel.g_set[0].u_bank.u_macro word 5 = deadbeefdeadbeef, edge 1 after scan_en fell
   FAIL  scenario b, scan_en falls with core_rst_n high, reset of 12 cycles from 2 cycles later: 18 words changed, 18 writes after the shift began, in 18 macros
   0 passed, 2 failed

Every macro took its write at the first edge after scan_en fell. With the
writes of its own macro models switched off after the shift began, the
same check passed both scenarios, so the failure comes from those writes.

2 Mend
======

``eco/macro_hold.patch`` adds the module ``macro_hold`` beside the reset
synchronizer. Its first flop is set while scan_en is high and cleared once
the synchronizer shows the reset asserted, and its second is set while
scan_en or the first is high and cleared once the synchronizer shows the
reset released. The hold, scan_en OR the second flop, replaces scan_en at
the chip-enable gate of each of the 18 macro wrappers. The flow's scan
swap keeps the synchronizer's two flops and the hold's two out of the
chains (``scan_exempt`` in ``flow/settings_compact.tcl``), so that no
shift pattern can release the hold or show a released reset. With scan_en
low both flops are clear from the first reset on, and the twelve bench
runs gave the same results as before the patch.

The hold releases at the same edge as the unit reset registers, three
edges after core_rst_n rises, so the first access after a reset comes in
the same cycle as in release 1.5. The review of the change is
``doc/design_review.rst`` section 8.

3 Run 22
========

The flow ran with the settings of release 1.4 and the new ``scan_exempt``
list. Synthesis gave 63,265 cells and 10,386 registers (release 1.4:
63,409 and 10,384), and the scan swap kept four flops out of the chains.
The global route after the tree ended with 3 overflowing tracks on 3 gcell
edges and no edge short of tracks, which the router cleared. The flow's
figures are listed below beside run 20's.

==============================  =============  =============
Figure                          Run 20         Run 22
==============================  =============  =============
Starting utilization            69.44 %        69.36 %
Setup slack, flow SDC, SS       +9.7 ps        +8.6 ps
Hold slack, flow SDC, FF        +5.1 ps        +5.1 ps
Router violations               0              0
Placed cells                    74,940         74,987
Scan flops, chains              10,384, 16     10,382, 16
==============================  =============  =============

The flow's worst setup path is scan_en into a bank's chip enable, which
the flow times because its SDC leaves scan_en free. ``make`` rebuilt the
same final DEF (sha256 ``669b8167...``) after the synthesis stamp changed,
with the same thread count.

4 Sign-off
==========

The whole sign-off run on run 22 passed all 30 checks that apply (frozen,
antenna, levels and faults not applicable), in the first run. Its main
figures are listed below beside release 1.5's.

===================================  ============  =========================
Figure                               Release 1.5   Release 1.6
===================================  ============  =========================
Setup slack, SS, both modes          +23.1 ps      +26.5 ps
Hold slack, FF, both modes           +3.2 ps       +1.4 ps
Hold flop to chip enables, setup SS  none          +276.6 ps
Power, workload, TT                  69.97 mW      70.69 mW
Static IR drop, VDD                  2.03 %        1.92 %
Mutants caught, all and control      86.7 %, 85 %  86.7 %, 85 %
Coverage, lines and branches         100 %, 100 %  100 %, 100 %
DRC                                  0             0 in the 62 windows drawn
===================================  ============  =========================

The least hold slack is a port path: scan_in[7] to the first flop of its
chain in mode ``func``, where the scan inputs keep the command interface's
budget with a minimum delay of 0. The next is +3.7 ps at a command input.
The setup path is a lane's first multiply stage. The path from the hold flop to the
chip enables meets with +276.6 ps of setup at SS on a bank of row 3. The rtl
check left 2,460 of 32,713 compare points to random cycles. The
equivalence proof (``make equivalence``) found the final netlist equal to
the patched RTL with scan_en at 0.

5 Own checks
============

Every own check passed on run 22, as listed below.

==================================  ====================================================
Check                               Result on run 22
==================================  ====================================================
``check_macro_hold.py``             0 words changed and 0 writes in both scenarios
``check_scan_shift.py``             16 chains of 648 to 649 flops, 10,382 in all
``check_floorplan.py``              15 of 15, 4 flops kept out of the chains by settings
``check_clock_slew.sh``             49.1 ps worst at SS, limit 60 ps
``check_stall_path.sh``             +158.2 / +41.7 ps at SS, +241.3 / +15.2 ps at FF
                                    (pin to stall register, setup / hold)
``check_slvt_share.py``             19.02 % of 74,987 cells
``check_pin_order.py``              369 of 369 in place
four-state reset                    cmd_ready and vtx_valid known in all 32 cycles
==================================  ====================================================

The floorplan check, given settings whose ``scan_exempt`` names one
pattern that matches no flop, failed its item of flops outside the chains
and exited with 1.

6 DRC windows
=============

The sign-off's DRC judged 62 of the die's 308 windows of about 10 um in
the whole run, all clean. The DRC check then ran alone on run 22 with ten
further seeds (1 to 10), each in 8 to 10 minutes on four threads, and
every draw passed with 62 windows. Together the eleven runs judged 206 of
the 308 windows, all clean. Of the 102 windows that no run reached, 22
hold the origin of a standard cell, and the others lie over the macros or
in the die's margin. The windows were read from each run's clipped
layouts, as ``scripts/eco_windows.py`` reads them, against run 22's final
DEF.

7 Not met or not checked
========================

Every target was met on run 22, and 102 of its 308 DRC windows were
judged by no run (section 6). Hold at FF is +1.4 ps at a scan input,
less than release 1.4's +3.2 ps on a scan hop. The macro hold is tested by
one shift pattern with two reset orders, not by every state that the
chains can hold, and its four flops are outside the chains, so scan can
neither set nor observe them. The macro figures rest on the typical-only
Liberty.
