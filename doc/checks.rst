..
   ===========================================================================
   checks.rst
   Own sign-off scripts, their limits and latest figures
   ===========================================================================

==========================
Bullfinch own checks
==========================

1 Scripts
=========

The sign-off command checks timing, electrical rules, the physical layout
and the testbench. Eight scripts of the project measure the targets that it
does not. Each reads the layout of release 1.6 in ``build/bullfinch_compact``
and its hand-off views in ``build/bullfinch_compact/handoff`` by default,
and takes other files as
arguments, so that it can be pointed at a bad input. Each prints its
figures, ends with a line that counts the passed and failed items, and
exits with a non-zero status on a miss. A missing tool, file or report
section, an unreadable line, a crash or a time-out is a failure.

The scripts and their limits are listed below.

===============================  ======================================  ==========================================
Script                           Measures                                Limit
===============================  ======================================  ==========================================
``scripts/check_scan_shift.py``  shift through the 16 chains             every chain shifts its traced length, chains within one flop
``tools/check_reset.sh``         control outputs after reset             cmd_ready and vtx_valid never unknown after release
``scripts/check_pin_order.py``   pin order of the hand-off LEF           order of ``doc/bullfinch.pins``, all on the south edge
``scripts/check_slvt_share.py``  SLVT share of the placed cells          35 %
``scripts/check_clock_slew.sh``  slew at every clock-tree pin            60 ps, both modes, SS, TT and FF
``scripts/check_stall_path.sh``  slack of both stall-path segments       no negative slack, setup and hold, SS and FF
``scripts/check_floorplan.py``   outline, macros, pins, chains, layers   the floorplan and scan targets, 13 items
``scripts/check_macro_hold.py``  SRAM words across a shift and reset     no macro write after the shift begins, every word kept
===============================  ======================================  ==========================================

``make signoff`` runs every ``scripts/check_*`` after the sign-off command.
The reset check names the simulator and therefore stands in ``tools/``,
where the sign-off target does not look for it. It is run as
``bash tools/check_reset.sh``.

The target passes each script the arguments that ``CHECKS`` in the
Makefile gives it, and fails before it starts if a ``scripts/check_*`` has
no line there. The floorplan check reads the settings of the compact
derivative over the block's. The four-state testbench runs on the patched
copy of the sources, the reset check on the final netlist, and
``scripts/flag_mutants.sh`` and ``scripts/wrap_mutants.sh`` of the patches
on the patched RTL. Commit ``fb8961b`` ran the same scripts on each of
releases 1.0 to 1.5, and on release 1.5 also the mask comparison of
``scripts/mask_changes.py``, which stands in for the M1 item of sign-off's
``frozen`` check (``signoff/pending``).

The floorplan check's ``spare cells`` item, added for release 1.5, runs
wherever the settings give ``spare_prefix``. A spare gate is either
unused, with every data input on its group's tie net, or used whole,
with no input on the tie and a load on its output. Used gates are counted
as function. A gate partly on its tie fails the item.

Two items were added to the floorplan check for the derivative. The die
area is judged where the settings give ``die_area_max``, and every flop
that is not a scan flop must be a spare cell, named with the settings'
``spare_prefix``, or match a pattern of the settings' ``scan_exempt``,
which must match a flop. Release 1.6 keeps the two flops of the reset
synchronizer and the two of the macro hold out of the chains that way. The
scan shift and reset checks model the plain flop (DFFHQNx1) as they model
the scan flop, and still refuse any other flop without scan.

2 Methods
=========

2.1 Scan shift
--------------

The script traces each chain in ``6_final.v`` from scan_in[k] through
buffers and inverters to scan_out[k], which gives the flops of the chain in
order. It then builds the netlist in Verilator with the kit's cell models and
the macros as black boxes, holds scan_en at 1, and shifts random bits into
all chains for twice the longest chain plus 200 cycles. For each chain it
finds every delay and polarity with which scan_out repeats scan_in once the
chain has filled. A chain passes when exactly one is found, equal to its
traced length and inverted when that length is odd. The chains must also
hold every scan flop of the netlist.

The kit's scan flop model is replaced by one that writes with a
non-blocking assignment. In Verilator the kit's table primitive updates
before the later branches of the clock tree fire, so a hop onto a gated
branch shifts through two flops at one edge. The clock gates keep the kit's
model, which ``scripts/cell_models.py`` copies for each cell flavour.

2.2 Reset
---------

The reset check runs ``6_final.v`` in the four-state simulator with the same
cell models and with macros whose outputs are unknown. Every flop starts
unknown and core_rst_n is unknown for four cycles. core_rst_n is then low for
the minimum reset length of 8 cycles (specification, section 7) and high
for 32 cycles, while vtx_ready and cmd_valid are held at 0. cmd_ready and
vtx_valid are read at every falling edge of core_clk, and an X or Z after
release fails the check.

2.3 Pin order
-------------

The script reads the signal pins of the macro ``bullfinch`` from the LEF.
Every pin must touch the south edge (y = 0), and the pins sorted by the
centre of their shapes must follow ``doc/bullfinch.pins`` from west to east,
with each bus line expanded bit by bit. A pin that only one of the two files
holds, a pin listed twice and two pins at one place fail the check.

2.4 SLVT share
--------------

The script counts the components of ``6_final.def`` by the flavour suffix of
their master (``_L``, ``_SL``, ``_R``). Fill, tap and decap cells and the 18
macros are not counted. Tie cells, clock buffers, clock gates and hold
buffers are. A master without a known flavour fails the check.

2.5 Clock-pin slew
------------------

OpenROAD reads ``6_final.def`` and ``6_final.spef`` with the kit's NLDM
Liberty at each corner and the macros' typical view at all three. The
clock-tree pins are the fanout of core_clk through every arc, up to the
register and macro clock pins, so that a pin behind a gate that a mode
holds off is still read. The worst late slew of each pin, rise or fall, is
compared with the limit in every corner and mode, and a pin without a slew
fails. Each mode runs in its own session, because with two modes in one
session the timer dropped the port drivers of the mode read first.

2.6 Stall path
--------------

The layout is read as for the slew, in mode ``func`` at SS and FF. The
first segment runs from the vtx_ready port to the D pin of the stall
register ``u_vertex_output.ready_sample``. The second runs from that
register to the ENA pin of every clock gate. The worst setup and hold slack
of each segment is reported with the full path.

The stall register reaches 189 of the 190 gates. The exception is the
output register's gate (``u_vertex_output.u_output_gate``), whose enable
(vtx_valid or a vertex arriving) does not depend on the stall register once
simplified, so the netlist holds no path from it.

2.7 Floorplan
-------------

The script holds the layout to the floorplan and scan targets of
``flow/settings.tcl`` and ``doc/floorplan.rst``. It reads the DEF after the
scan swap for the outline and the starting utilization, the placed DEF for
the macros, the pins and the scan chains, and the routed DEF for the
layers of the signal wires. CI runs it after the flow as well.

2.8 Macro hold
--------------

The script checks that a scan shift and the reset after it leave every
SRAM word as it was (``doc/integration.rst`` section 6). It traces the
chains as the scan shift check does and builds ``6_final.v`` in Verilator
with the same cell models and macro models of its own, which report every
write after the first shift edge.

After a reset of 12 cycles every word is preloaded with a value hashed from
the instance name and the address. Eight packets then load a patch up to
beat 4 into slot 1 of set 0, which writes 0x1111222233334444 to word 5 of
store row 0, and entry 9 of every table pair, with B = 0x0aaa0bbb0ccc. The
expected contents follow the packet formats of ``doc/interface.rst``
sections 3 and 4, and every word is compared with them before the shift.

The shift lasts as many cycles as the longest chain, and every flop that
is not listed below gets a random bit from a fixed seed. The pattern
follows the traced order and the inverters of every hop, and leaves the
registers below at the values given.

=====================================  ==============================================
Register                               Value after the shift
=====================================  ==============================================
``access[S]``, ``write[S]``            1, both sets of every ``bank_channel``
``g_set[S].address``                   word 5
``stored_data``                        0xdeadbeefdeadbeef in row 0, elsewhere the
                                       complement of set 0's word 5
``write_pending``, ``read_pending``    1 and 0 in every ``weight_table``
``address`` of a ``weight_table``      entry 9
``write_b``, ``write_bd``              0x0123456789ab in lane 0's ``write_b``,
                                       elsewhere the complement of entry 9
``u_vertex_output.ready_sample``       1, so that the pipeline advances
``rst_front``, ``rst_store``,          0, released
``rst_row``, ``rst_lane``,
``rst_output``
``u_reset_sync`` flops                 1, released
=====================================  ==============================================

Before the shift the testbench reads the access, pending and reset
registers at their reset values, which confirms that each flop stores its
register's value, and before scan_en falls it reads every targeted flop. A
``bank_channel`` or ``weight_table`` register in no chain stops the check,
because the shift cannot set it. The other registers may lie outside the
chains and are then printed as such.

Two scenarios run on the same build, each from the preload, with vtx_ready
high. In scenario a core_rst_n falls 4 cycles before the shift, scan_en
falls while core_rst_n is still low, and core_rst_n rises 12 cycles later.
In scenario b core_rst_n is high through the shift and falls 2 cycles after
scan_en, for 12 cycles. Each ends with 20 idle cycles. A scenario passes
when no macro writes after the first shift edge and every word holds its
expected value at the end.

On the netlist of release 1.5 (``build/compact_eco1``, run 21) the check
failed in both scenarios in 216 s, with the figures below. Every macro
wrote the word that the pattern named at the first edge after scan_en
fell. Store row 0, set 0, word 5 then held 0xdeadbeefdeadbeef instead of
0x1111222233334444, and lane 0's B entry 9 held 0x00000123456789ab
instead of 0x00000aaa0bbb0ccc. With the models' writes after the first
shift edge removed, the same netlist passed both scenarios.

========  ==========================  =============  ======
Scenario  Writes after the shift      Words changed  Result
========  ==========================  =============  ======
a         18, one in every macro      18             fail
b         18, one in every macro      18             fail
========  ==========================  =============  ======

3 Results on the current layout
===============================

The figures below were taken on run 22, the layout of release 1.6
(``runs/macro_hold.rst``), with its hand-off views. Run times are
wall-clock times on the shared machine.

==============  ======================================================  ======  ======
Check           Figure                                                  Result  Time
==============  ======================================================  ======  ======
Scan shift      14 chains of 649 and 2 of 648 flops, each shifting its  pass    127 s
                length, 10,382 of 10,382 scan flops in chains
Reset           cmd_ready and vtx_valid known in 32 of 32 cycles        pass    1 s
Pin order       369 of 369 pins on the south edge and in order,         pass    1 s
                x = 43.836 to 202.812 um
SLVT share      19.02 % of 74,987 cells                                 pass    1 s
Clock slew      worst 49.1 ps at SS, 36.6 ps at TT, 32.5 ps at FF       pass    99 s
Stall path      worst 15.2 ps, hold at FF from vtx_ready                pass    86 s
Floorplan       15 of 15 items, starting utilization 69.36 %, 88 spare  pass    5 s
                flops and 4 flops of the settings outside the chains
Macro hold      0 words changed and 0 writes after the shift, in both   pass    208 s
                scenarios, 870 flops set to their targets
==============  ======================================================  ======  ======

The figures of the layouts of releases 1.0 to 1.5 follow. Those of run
10, the layout of release 1.0, were taken from the layout that ``make``
built from commit ``540d102`` (``runs/place_route_5.rst``), with its
hand-off views of commit ``fbb9482``. Run 10 is the layout of the whole
sign-off run ``runs/signoff_3.rst``.

==============  ======================================================  ======  ======
Check           Figure                                                  Result  Time
==============  ======================================================  ======  ======
Scan shift      16 chains of 648 flops, each shifting 648 cycles        pass    94 s
                without inversion, 10,368 of 10,368 flops in chains
Reset           cmd_ready and vtx_valid known in 32 of 32 cycles,       pass    1 s
                cmd_ready high from the fourth cycle after release
Pin order       369 of 369 pins on the south edge and in order,         pass    1 s
                x = 42.684 to 219.324 um
SLVT share      11,317 of 72,419 cells, 15.63 %                         pass    1 s
Clock slew      worst 51.7 ps at SS (table below)                       pass    105 s
Stall path      worst 19.8 ps, hold at FF from vtx_ready (table below)  pass    93 s
Floorplan       12 of 12 items, starting utilization 62.00 %,           pass    5 s
                aspect ratio 1.599, 16 chains of 648 flops
==============  ======================================================  ======  ======

The worst clock-tree slew of each corner is given below. Both modes gave
the same figure at every corner.

======  =========  =================================================================
Corner  Worst ps   Pin
======  =========  =================================================================
SS      51.7       ``g_lane[3].u_lane.bd_lower[1][15]$_DFF_P_/CLK``
TT      36.3       ``g_lane[3].u_lane.bd_lower[1][15]$_DFF_P_/CLK``
FF      30.9       ``clkbuf_2_0__f_core_clk/A``
======  =========  =================================================================

The slack of each stall-path segment is given below, in ps. The stall
register reaches 189 of the 190 clock-gate enables. The enable of the
output register's gate does not depend on it.

==================================  =======  =======
Segment and check                   SS       FF
==================================  =======  =======
vtx_ready to stall register, setup  147.9    237.9
vtx_ready to stall register, hold   57.0     19.8
stall register to enables, setup    100.3    371.0
stall register to enables, hold     191.6    98.8
==================================  =======  =======

On run 9 the worst stall-path slack was 34.3 ps (hold at FF from
vtx_ready) and the worst clock-tree slew 49.7 ps at SS, on the same pin.

On the ECO layout of release 1.1 every check passed in the release run of
``runs/release_2.rst``, with the figures below.

==============  ======================================================  ======  ======
Check           Figure                                                  Result  Time
==============  ======================================================  ======  ======
Scan shift      16 chains of 649 flops, each shifting 649 cycles        pass    132 s
                inverted, 10,384 of 10,384 flops in chains
Reset           cmd_ready and vtx_valid known in 32 of 32 cycles        pass    1 s
Pin order       369 of 369 pins on the south edge and in order          pass    1 s
SLVT share      11,317 of 72,462 cells, 15.62 %                         pass    1 s
Clock slew      worst 51.7 ps at SS, on the pin of run 10               pass    123 s
Stall path      worst 19.9 ps, hold at FF from vtx_ready                pass    120 s
Floorplan       12 of 12 items, 16 chains of 649 flops                  pass    5 s
Flag mutants    14 of 14 mutants of the flag path caught                pass    about 2 min
==============  ======================================================  ======  ======

On the layout of release 1.2 every check passed in the release run of
``runs/release_4.rst``, with the figures below. The clock-slew and
stall-path checks read the OpenRCX extraction that the finish step of
release 1.2 writes.

==============  ======================================================  ======  ======
Check           Figure                                                  Result  Time
==============  ======================================================  ======  ======
Scan shift      16 chains of 649 flops, each shifting 649 cycles        pass    117 s
                inverted, 10,384 of 10,384 flops in chains
Reset           cmd_ready and vtx_valid known in 32 of 32 cycles        pass    1 s
Pin order       369 of 369 pins on the south edge and in order          pass    1 s
SLVT share      6,480 of 72,472 cells, 8.94 %                           pass    1 s
Clock slew      worst 50.6 ps at SS                                     pass    143 s
Stall path      worst 7.5 ps, setup at SS from the stall register to    pass    124 s
                lane 1's weight-table output gate enable
Floorplan       12 of 12 items, 16 chains of 649 flops                  pass    5 s
==============  ======================================================  ======  ======

On the layout of the 1.6 GHz grade (run 17 of ``runs/speed_grade.rst``)
every check passed, with the figures below, with the arguments of
``GRADE_CHECKS``, and again in the release run of ``runs/release_5.rst``.

==============  ======================================================  ======  ======
Check           Figure                                                  Result  Time
==============  ======================================================  ======  ======
Scan shift      16 chains of 649 flops, each shifting 649 cycles        pass    110 s
                inverted, 10,384 of 10,384 flops in chains
Reset           cmd_ready and vtx_valid known in 32 of 32 cycles        pass    1 s
Pin order       369 of 369 pins on the south edge and in order          pass    1 s
SLVT share      24,059 of 76,341 cells, 31.52 %                         pass    1 s
Clock slew      worst 50.6 ps at SS, 35.9 ps at TT, 28.2 ps at FF       pass    132 s
Stall path      worst 15.9 ps, hold at FF from vtx_ready                pass    128 s
Floorplan       14 of 14 items, die, core and 371 pins as release 1.0,  pass    5 s
                starting utilization 62.92 % reported
==============  ======================================================  ======  ======

On the fixed layout of release 1.5 (run 21 of ``runs/compact_eco_1.rst``)
every check passed, with the figures below, with the arguments of
``FIX_CHECKS``.

==============  ======================================================  ======
Check           Figure                                                  Result
==============  ======================================================  ======
Scan shift      16 chains of 649 flops, 10,384 of 10,384 flops in       pass
                chains
Reset           cmd_ready and vtx_valid known in 32 of 32 cycles        pass
Pin order       369 of 369 pins on the south edge and in order          pass
SLVT share      14.90 % of 74,940 cells                                 pass
Clock slew      worst 53.9 ps at SS, 36.8 ps at TT, 31.9 ps at FF       pass
Stall path      worst 16.3 ps, hold at FF from vtx_ready                pass
Floorplan       15 of 15 items, 4 spare gates used and counted as       pass
                function, 964 unused on their ties
Mask changes    M1 and M5 to M9 unchanged, V1 to M4 changed             pass
==============  ======================================================  ======

4 Bad inputs
============

Each script was seen to fail on the small inputs in ``tests/cases`` listed
below. The two timing scripts share one layout, a BUFx2 that drives an
80 fF clock net to the stall register and one clock gate.

=====================  ===================================================  =============================================
Check                  Bad input                                            Outcome
=====================  ===================================================  =============================================
Scan shift             ``scan_shift_bad.v``: chain 3 of three flops,        chains 6, 9 and 12 fail, chains of 1 to 3
                       chain 6 ending in an inverter, chain 9 with its      flops, 18 of 19 flops in chains, exit 1
                       scan enable tied low, chain 12 behind a gate that
                       never opens, one flop in no chain
Reset                  ``reset_bad.v``: vtx_valid from a flop that          vtx_valid unknown in 32 of 32 cycles, exit 1
                       toggles on its own output
Pin order              ``pin_order_bad.lef`` with ``pin_order_bad.pins``:   one pin missing and one extra, one pin at
                       two pins swapped, one on the north edge, one         y = 19.916, 2 pins out of place, exit 1
                       missing and one extra
SLVT share             ``slvt_share_bad.def``: 4 of 10 cells SLVT, with     40.00 % of 10 cells, exit 1
                       18 fill and tap cells
Clock slew             ``timing_bad.def``, ``.spef`` and ``.sdc``           504.3 ps at SS, every corner and mode fails,
                                                                            exit 1
Stall path             ``timing_bad.def``, ``.spef`` and ``.sdc``           hold slack of -271.1 ps at SS and -127.7 ps
                                                                            at FF from vtx_ready, exit 1
Floorplan              ``check_floorplan_bad.def`` as all three layouts:    eight items fail, the chain trace stops
                       a square die, one macro without a halo whose pins    because no flop samples core_rst_n, exit 1
                       face the edge, three pins out of order, one on M8
                       and on the north edge
Floorplan, grade       the grade's run 17 with ``check_floorplan_bad.def``  die, core and pins fail (371 pins differ),
                       as the reference outline                             exit 1
Floorplan, derivative  run 18 with a die ceiling of 29,000 um2              die area fails (29,043.5 um2), exit 1
Floorplan, derivative  run 18 read with the block's settings, which name    flops outside the chains fail (69, none of
                       no spare prefix                                      them spare cells), exit 1
Floorplan, fix         run 21 with ``spare_86_6/A`` put back on its tie     spare cells fails (``spare_86_6`` partly on
                       net                                                  its tie), exit 1
Mask changes           runs 20 and 21 with M1 and M2 named as held          M2 differs, exit 1
Floorplan, 1.6         run 22 with ``scan_exempt`` naming ``u_nothing.*``   flops outside the chains fails (the hold's
                       in place of ``u_macro_hold.*``                       two flops, and a pattern matching nothing),
                                                                            exit 1
Macro hold             run 21's netlist, release 1.5, without the hold      both scenarios fail, 18 words changed in
                                                                            18 macros each, exit 1
=====================  ===================================================  =============================================

5 Limits of the checks
======================

The timing scripts take one extraction of the routed layout at every
corner, and the macros have a typical view only, so the figures at the
macro pins are estimates. The scan shift runs without delays and in two
states, and the timing of shift is left to the sign-off command. The reset
check runs the final netlist only, and the RTL is run in four states by the
four-state testbench runs.

The floorplan check reads the final DEF for the routing layers, so that
the wires of the hold ECO are counted. On run 10 it passed its 12 items on
that DEF and on the DEF of the detailed route stage alike.
