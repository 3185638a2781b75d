..
   ===========================================================================
   eco_1.rst
   Functional ECO of release 1.1, the orientation flag
   ===========================================================================

==========================================
ECO 1: orientation flag on release 1.0
==========================================

1 Change
========

Release 1.1 reads bit 24 of the evaluate packet as the orientation flag and
returns the normal of -N for a flagged evaluate (``doc/interface.rst``
section 5). The patch ``eco/orientation_flag.patch`` carries the flag
beside each lane's exponent offset, in four registers a lane on the
offset's own clock gates, and inverts the sign of a non-zero normal in the
second stage of the two normal converters. No port, clock gate, macro or
pipeline stage is added.

The change was made on the routed database of release 1.0 (layout run 10,
final DEF sha256 ``cfa37ea2...``), which ``make`` still builds unchanged.
The stages are listed below, each with its output in ``build/eco1``.

============  ===============================  ============================================
Stage         Script                           Output
============  ===============================  ============================================
eco_source    patch applied to a copy          ``src/``, ``design.json``
eco_synth     the release's synthesis script   ``synth/bullfinch.v``
eco_diff      ``flow/eco_netlist.py``          ``patch.tcl``, ``reports/eco_difference.rpt``
eco_route     ``flow/eco_route.tcl``           ``6_1_eco_route.odb``
eco_finish    ``flow/eco_finish.tcl``          ``6_final.odb``, ``.def``, ``.v``
eco_handoff   the release's view scripts       ``handoff/``
============  ===============================  ============================================

2 Estimate
==========

The estimate was made from the netlist difference before the first run of
the layout stages, and it sets the goals of ``signoff/bullfinch_eco1.toml``.
The difference names 12 changed register inputs (bit 31 of
result_normal_z and bits 31 and 63 of result_normal_xy in each lane) and 16
new registers, and copies 46 cells: 16 flops, 13 inverters, 8 NAND2, 8
OA211 and one AO21. Every other input of the copied logic is a net that the
layout already drives: 10 gate outputs of the zero tests, the 8 sign
registers of the converters, head_data[24] and 16 clock-gate outputs.

Hold cells were estimated from the same paths of release 1.0. The tag
registers that the flags stand beside needed one hold buffer on each bit
from head_data to start_tag and none on the later stages, so the four
start flags were expected to need about four, and the 16 new scan links at
most one each. Cells added were estimated at 46 + 10, about 56, with 20
hold cells as the high case. The goal is 80.

Nets routed again were estimated as 46 new nets, about 35 existing nets
that gain a load, 16 clock-tree leaves, 16 scan_en nets, 16 scan links,
the inputs of the removed sign gates and two nets for each hold cell, about
145 in all. The goal is 250, which leaves room for neighbours that the
router moves.

3 Runs
======

The first difference compared the two netlists by a structural hash of
each cone, and counted 16,505 register inputs as changed, clock pins
among them. The patched synthesis had mapped the same logic differently
(800 cells moved between LVT and SLVT), so cones that do the same thing
hashed apart. The difference now compares simulated values: every net is
evaluated on 4,096 random patterns, with the same values on same-named
registers, clock gates, macros and ports in both netlists. Only the 12
sign inputs remained. Four clock gates were still copied, because the
layout had resized them (ICGx6p67DC) and the name check took the size
suffix for part of the function. With that mended, 46 cells remained.

The first ECO route found chains of 508, 24 and 424 flops, because the
walk along QN to SI stopped at the inverter pairs and hold buffers that
repair had put on some scan links. The walk now passes buffers and inverter
pairs. The first assignment of new flops to chains, greedy by cost, put a
flop 311 um from its chain. Swapping the chains of two flops while the
total falls brought the longest added link to 118.6 um, from lane 2's
normal flag to a chain of the row stage.

The first whole sign-off run on the ECO layout failed four checks::

   FAIL  parasitics   0 of 3 items passed
           fail SS: 75 of 79959 loaded nets have no or partial parasitics
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.002296 ns (at least 0),
           g_lane[1].u_lane.position_flip$_DFF_P_/QN to
           u_vertex_output.skid[189]$_DFF_P_/SI
   ERROR power        the parasitics do not fit the layout (instance
           g_lane\[1\].u_lane.position_flip$_DFF_P_:SI not found)

The new flops had been created with bare brackets in their names, while
the netlist reader stores the names of registers with escaped brackets. The
timer then matched none of their pins with the extraction, and the hold
path of a 62 um scan link was timed with 1.1 fF of pin load only. The ECO
now escapes the brackets of every name that it creates or looks up. The
second whole run passed (section 5), and its layout is the one recorded
here.

4 Result
========

The ECO layout took 7 s for the route stage and 11 s for the finish stage
with eight threads. Its changes, as sign-off's ``frozen`` check counts them,
are listed below.

======================  ======  ====================================================
Figure                  Value   Detail
======================  ======  ====================================================
Cells added             55      16 scan flops, 30 gates, 9 hold buffers
Cells removed           12      the old sign logic of the 12 result bits
Cells resized           0
Cells moved             0
Nets routed again       159     147 of them with changed wires in the final DEF
Chains                  16      649 flops each, one new flop in each
======================  ======  ====================================================

The hold repair of the finish stage inserted 9 hold buffers (HB1xp67).
Five stand on scan links that the stitch made or moved, at the scan input
of a new flop or of the flop after it. Four stand on data inputs of
existing registers beside the change, two position tags of lane 1 and two
serializer hold registers, whose hold slack fell below zero on the flow's
extraction once their clock leaves took the new flops and neighbouring
wires were routed again. The largest move of legalization was 3.3 um, of
lane 3's position flag.

The figures before and after are given below. Release 1.0 is the release
run (``runs/release_1.rst``) and release 1.1 the second whole run on the
ECO layout. Figures at the macros rest on their typical-only Liberty and
are estimates.

================================  =====================  =====================
Figure                            Release 1.0            Release 1.1
================================  =====================  =====================
Setup slack, SS, func             +22.2 ps               +22.2 ps
Setup slack, SS, shift            +73.2 ps               +73.2 ps
Hold slack, FF, func              +2.9 ps                +2.9 ps
Hold slack, FF, shift             +2.9 ps                +2.9 ps
Power, workload                   70.5 mW                70.5 mW
Static IR drop                    1.96 % (13.7 mV)       1.96 % (13.7 mV)
SLVT share                        15.63 %                15.62 %
Scan chains                       16 x 648               16 x 649
Registers                         10,368                 10,384
Placed cells                      72,419                 72,462
Synthesized cells                 63,306                 63,409
Wire length                       438,486 um             439,840 um
================================  =====================  =====================

The worst hold endpoint at FF is the one of release 1.0, a table macro's
address input in lane 2, and the worst setup and hold slacks equal those
of release 1.0 to 0.1 ps.

5 Sign-off
==========

The second whole run of ``signoff run signoff/bullfinch_eco1.toml`` ended
as below. Its figures are recorded in ``runs/signoff.csv``.

::

   PASS  frozen       6 of 6 items passed, 263 s
           note: placement: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  drc          3 of 3 items passed, 1005 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS bullfinch-eco1: 30 passed; not applicable: antenna, levels,
   faults, record

``make eco-equivalence`` proved the ECO netlist equal to the patched RTL in
25 s (the equivalence tool: EQUIVALENT, scan_en at 0). Run on the netlist of release
1.0 against the patched RTL, the same target ended NOT-EQUIVALENT with exit
status 1.

The release run of ``runs/release_2.rst`` repeated the ECO from a clean
checkout of commit ``59f87f9`` to the same final DEF (sha256
``f71909dc...``), gave SIGNOFF PASS for ``bullfinch-eco1`` with the record
check (31 passed), passed ``--release``, and every own check passed on the
ECO layout. CI on commit ``002d59b`` ran the ECO stages through their
detailed route in 45 s and the equivalence proof in 20 s, within 16 min
18 s for all 12 steps.

6 DRC windows
=============

The DRC check of a sign-off run judges 69 of the die's 345 windows, drawn
by a seed. ``scripts/eco_windows.py`` marks the windows that hold a cell
that the ECO added or removed or a wire of a net whose routing changed:
93 windows, for 147 nets with new wires. After the draw of the second whole
run, the check ran alone on the ECO layout with seeds 1 to 22 and 31 to 34
(``signoff run signoff/bullfinch_eco1.toml --only drc --seed N``), each
between 331 s and 648 s with six or eight threads. Every one of the 27
draws passed, with 31,949 to 34,580 markers in the rules that stock blocks
also break. The draws, as the script counts them, are given below.

=================  ====================  ==============================
Draws              ECO windows judged    All windows judged
=================  ====================  ==============================
whole run          34 of 93              69 of 345
and seeds 1 to 4   81 of 93              185 of 345
and seeds 5 to 9   90 of 93              216 of 345
all 27 draws       91 of 93              249 of 345
=================  ====================  ==============================

Two windows that hold the ECO were judged by no draw. Both hold wires only,
on M2 and M3 over the fourth store bank, and about three quarters of each
is macro. The draws ended there, because the last 15 of them had added
none.

=======  ================  ================  ==========================================
Window   x um              y um              Wires
=======  ================  ================  ==========================================
14, 11   138.48 to 148.37  104.35 to 113.83  ``_009052_``, a store read register's
                                             output, now also the scan link into
                                             lane 2's lane flag
15, 10   148.37 to 158.26  94.86 to 104.35   ``_009052_``, and ``eco1_net_16``, lane 2's
                                             lane flag to its next stage and chain
=======  ================  ================  ==========================================

The router reported no violation on either net, and sign-off's ``routing``
and ``lvs`` checks, which read the whole layout, passed.

7 Unchecked
===========

The mutants of sign-off's draw need not touch the flag, so the flag path
rests on ``scripts/flag_mutants.sh`` (``doc/verification.rst`` section
9.3). The rtl check left 2,457 of 32,707 compare points to random cycles,
as in release 1.0.
