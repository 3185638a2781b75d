..
   ===========================================================================
   release.rst
   Releases of the bullfinch hard macro
   ===========================================================================

===========================
Bullfinch releases
===========================

The releases of Bullfinch are listed below. Release 1.1 is a functional
ECO on the routed layout of release 1.0, release 1.2 a power recovery on
the routed layout of release 1.1, release 1.3 a 1.6 GHz speed grade
laid out anew from the RTL of release 1.1, release 1.4 a compact
derivative laid out anew from the same RTL in 90 % of the die, release
1.5 a metal-only functional fix of release 1.4, and release 1.6 the
compact derivative laid out anew with the function of release 1.5 and the
macro hold (section 1). The repository builds release 1.6. Releases 1.0 to
1.5 are built by commit ``fb8961b``, whose make targets, CI steps and
``make signoff`` cover all six; their scripts, settings, sign-off
configurations and committed views stay in the tree, and the targets and
build folders that sections 2 to 7 name are those of that commit.
Releases 1.0 to 1.5 keep the fault of section 1.1.

=======  ===========  ===================================  ==========================  ================
Release  Commit       Layout                               Sign-off configuration      Committed views
=======  ===========  ===================================  ==========================  ================
1.0      ``92dd82f``  run 10, ``build/bullfinch/6_final``  ``bullfinch``               ``handoff/``
1.1      ``59f87f9``  ECO 1, ``build/eco1/6_final``        ``bullfinch-eco1``          ``handoff/1.1/``
1.2      ``2d5c33e``  ECO 2, ``build/eco2/6_final``        ``bullfinch-eco2``          ``handoff/1.2/``
1.3      ``1a259db``  run 17, ``build/bullfinch_1600``     ``bullfinch_1600``          ``handoff/1.3/``
1.4      ``695a0f4``  run 20, ``build/bullfinch_compact``  ``bullfinch_compact``       ``handoff/1.4/``
1.5      ``1c9fa0d``  run 21, ``build/compact_eco1``       ``bullfinch_compact-eco1``  ``handoff/1.5/``
1.6      ``fa6392c``  run 22, ``build/bullfinch_compact``  ``bullfinch_compact``       ``handoff/1.6/``
=======  ===========  ===================================  ==========================  ================

1 Release 1.6
=============

Release 1.6 is the compact derivative, ``bullfinch_compact``, with the
function of release 1.5 and the macro hold of ``doc/specification.rst``
sections 8 and 16: the SRAM chip enables stay low from the first shift
edge until the internal reset after the shift has been released. It is
laid out anew from the frozen RTL with ``eco/orientation_flag.patch``,
``eco/load_set_wrap.patch`` and ``eco/macro_hold.patch`` applied in that
order to a copy of the sources, by the flow and settings of release 1.4,
whose settings now keep the reset synchronizer and the macro hold out of
the chains (``runs/macro_hold.rst``). Its cell name, ports, pin order,
outline and the shapes of all 371 LEF pins are those of releases 1.4 and
1.5, and in functional operation it behaves as release 1.5, cycle for
cycle. It is synthesized and laid out in ``build/bullfinch_compact``, its
netlist is proved equal to the patched RTL (``make equivalence``), and its
views are in ``handoff/1.6/``.

The main figures of release 1.6 are given below beside those of release
1.5, from the sign-off run on run 22 and the own checks.

================================  =====================  ==========================
Figure                            Release 1.5            Release 1.6
================================  =====================  ==========================
Setup slack, SS, both modes       +23.1 ps               +26.5 ps
Hold slack, FF, both modes        +3.2 ps                +1.4 ps, scan_in[7] to its first flop
Macro hold to chip enables, SS    none                   +276.6 ps setup
Power, workload                   69.97 mW               70.69 mW
Static IR drop                    2.03 %                 1.92 %
SLVT share                        14.90 %                19.02 %
Clock-pin slew, SS                53.9 ps                49.1 ps
Placed cells                      74,940, 4 spares used  74,987, 1,056 of them spare
Scan chains                       16 x 649               14 x 649 and 2 x 648
Flops outside the chains          88 spare               88 spare and 4 of the hold
Macro words changed by a shift    18 in 18 macros        0
================================  =====================  ==========================

The final DEF of run 22 has the sha256 ``669b8167...``. The last row is
``scripts/check_macro_hold.py`` with both of its reset orders. The release
run is recorded in ``runs/release_8.rst``: on a clean checkout of commit
``fa6392c``, CI rebuilt run 22 to that DEF, and ``make signoff`` passed
every sign-off and own check.

1.1 The fault of releases 1.0 to 1.5
------------------------------------

Releases 1.0 to 1.5 hold the macros' chip enables low only while scan_en
is high. Every register that decides whether a macro is written at the
next edge is a scan flop: the access, write, address and data registers
of the bank channels and weight tables, the stall register, the reset
synchronizer and the unit reset registers. After a shift they hold
pattern bits, and at the first edges with scan_en low the macro performs
the write that the pattern names, even with core_rst_n held low, since
the internal reset is itself three scan flops deep and its term opens the
macro clock gates. On release 1.5's final netlist
``scripts/check_macro_hold.py`` changed one word in each of the 18 macros,
with core_rst_n low through the shift and with the reset after it. These
releases are not rebuilt. A top that keeps one of them must reload every
patch and weight table after a scan shift before it evaluates.

2 Release 1.5
=============

Release 1.5, ``bullfinch_compact-eco1``, is release 1.4 with one
functional change, made in metal alone: a patch load after beat 5 of slot
84 wraps the slot to 0 and now also changes the load set
(``doc/interface.rst`` section 10, ``doc/specification.rst`` section 15).
Everything else behaves as in release 1.4, cycle for cycle. The RTL,
model, cases, bench runs and mutants of the change are the patch
``eco/load_set_wrap.patch``, applied after ``eco/orientation_flag.patch``.
The changed logic, one register's D input, is mapped onto four spare
gates of release 1.4's layout, and the nine nets that change are routed
again on V1 to M4 (``runs/compact_eco_1.rst``). No cell is added, removed,
resized or moved, and the masks below V1 and above M4 are those of
release 1.4. It is built in ``build/compact_eco1``, its netlist is proved
equal to the patched RTL (``make fix-equivalence``), and its views are in
``handoff/1.5/``.

The main figures of release 1.5 are given below beside those of release
1.4, from the sign-off run on run 21 and the own checks.

================================  =====================  =====================
Figure                            Release 1.4            Release 1.5
================================  =====================  =====================
Setup slack, SS, both modes       +23.1 ps               +23.1 ps
Hold slack, FF, both modes        +3.2 ps                +3.2 ps
New paths, setup SS, hold FF      none                   +134.8 ps, +62.8 ps
Power, workload                   69.97 mW               69.97 mW
Static IR drop                    2.03 %                 2.03 %
SLVT share                        14.90 %                14.90 %
Clock-pin slew, SS                53.9 ps                53.9 ps
Placed cells                      74,940, 1,056 spare    74,940, 4 spares used
Masks changed                     none                   V1, M2, V2, M3, V3, M4
Nets routed again                 none                   9
================================  =====================  =====================

The final DEF of run 21 has the sha256 ``3de7dbf1...``. The sign-off
command's ``frozen`` check passes every held item but M1, which it judges
from the DEF: it counts the landing pad of each new V1 via as an M1
change, although every pad lies inside the M1 pin that it lands on and
the merged M1 mask is unchanged. That item stands in ``signoff/pending``
as a fault of the command, and ``make fix-masks`` stands in for it
(section 10). The release run is recorded in ``runs/release_7.rst``: on a
clean checkout of commit ``f60f03e``, CI rebuilt all six layouts to their
recorded final DEFs, and the parts of ``make signoff`` for releases 1.0,
1.4 and 1.5, and the sign-off run of release 1.1, passed every check but
that item. Releases 1.2 and 1.3 and the own checks of 1.1 were not run
again at that commit.

3 Release 1.4
=============

Release 1.4 is the compact derivative, ``bullfinch_compact``, for parts
that give the block 10 % less die (``doc/specification.rst`` section 14).
It has the function, testbench, cases, clock and constraints of release
1.1, and the cell name, ports and pin order of release 1.0, in a die of
215.568 x 134.730 um. It is laid out anew from the patched RTL of release
1.1 by the flow of release 1.0 with the settings of
``flow/settings_compact.tcl``, which set the outline, split the lane table
pairs two and two between the west and east columns, fit the M7 straps to
the narrower core and add 88 spare gate groups (``doc/floorplan.rst``
section 9, ``runs/compact.rst``). Its first layout met every target, and
run 20, its third, which only changed the spare cells, is the release
layout. It is synthesized and laid out in ``build/bullfinch_compact``, its
netlist is proved equal to that RTL (``make compact-equivalence``), the
views are in ``handoff/1.4/``, and the sign-off's ``frozen`` check holds
its ports and pin order to release 1.0's final DEF.

The release run is recorded in ``runs/release_6.rst``: ``make signoff``
on a clean checkout of commit ``9b0403f`` built all five layouts and
passed every sign-off and own check. The main figures of release 1.4 are
given below, beside those of release 1.1, whose RTL it has
(``runs/compact.rst``).

================================  =====================  =====================
Figure                            Release 1.1            Release 1.4
================================  =====================  =====================
Die                               227.502 x 142.290 um   215.568 x 134.730 um
Die area                          32,371 um2             29,043.5 um2
Starting utilization              62.00 %                69.44 %
Pin pitch, south edge             0.480 um               0.432 um
Setup slack, SS, both modes       +22.2 ps               +23.1 ps
Hold slack, FF, both modes        +2.9 ps                +3.2 ps
Logic power, workload             33.08 mW               32.53 mW
Power, workload                   70.5 mW                69.97 mW
Static IR drop                    1.96 %                 2.03 %
SLVT share                        15.62 %                14.90 %
Placed cells                      72,462                 74,940, 1,056 of them spare
Scan chains                       16 x 649               16 x 649
================================  =====================  =====================

The final DEF of run 20 has the sha256 ``888dabcd...``. Releases 1.0 to
1.3 are still built by ``make`` from the same commit, to their final DEFs
(sha256 ``cfa37ea2...``, ``f71909dc...``, ``c594dbb5...`` and
``63190be0...``).

4 Release 1.3
=============

Release 1.3 is the 1.6 GHz speed grade, ``bullfinch_1600``, for parts that
run core_clk at 625 ps (``doc/specification.rst`` section 13). It has the
function, testbench and cases of release 1.1, and the cell name, outline,
pins, pin order and macro places of release 1.0, so it takes the place of
the 1.422 GHz block in the shader cluster. It is laid out anew from the
patched RTL of release 1.1 by the flow of release 1.0 with the settings of
``flow/settings_1600.tcl``, which synthesize at high effort, let setup
repair swap cells to SLVT, and take the needless swaps back after each
repair (``runs/speed_grade.rst``). It met 625 ps in run 17, its second
layout run, without a change to the RTL. It is synthesized and laid out in
``build/bullfinch_1600``, its netlist is proved equal to that RTL (``make
grade-equivalence``), the views are in ``handoff/1.3/``, and the
sign-off's ``frozen`` check holds its ports, pins, pin order and outline
to release 1.0's final DEF.

The release run is recorded in ``runs/release_5.rst``. The main figures of
release 1.3 are given below, beside those of release 1.1, whose RTL it
has.

================================  =====================  =====================
Figure                            Release 1.1            Release 1.3
================================  =====================  =====================
core_clk                          703 ps                 625 ps
Setup slack, SS, both modes       +22.2 ps               +27.7 ps
Hold slack, FF, both modes        +2.9 ps                +2.8 ps
Logic power, workload             33.08 mW               38.73 mW
Power, workload                   70.5 mW                80.6 mW
Static IR drop                    1.96 %                 1.99 %
SLVT share                        15.62 %                31.52 %
Placed cells                      72,462                 76,341
Scan chains                       16 x 649               16 x 649
Vertex rate                       948.0 per us           1,066.7 per us
================================  =====================  =====================

The first layout of the grade (run 16) met 625 ps with 37.37 % of its
cells SLVT, over the cap of 35 %, and is not a release layout. The final
DEF of run 17 has the sha256 ``63190be0...``. Releases
1.0, 1.1 and 1.2 are still built by ``make`` from the same commit, to
their final DEFs (sha256 ``cfa37ea2...``, ``f71909dc...`` and
``c594dbb5...``).

5 Release 1.2
=============

Release 1.2 has the function, pins, scan chains and timing limits of
release 1.1 and draws less power. Its cells were given smaller drives and
higher threshold voltages where the slow corner's slack allowed it, on the
routed database of release 1.1, in run 15 of ``runs/eco_2.rst``, by
``flow/power_recovery.tcl`` and ``flow/power_route.tcl``, which plan and
check the moves on OpenRCX's extraction, as sign-off reads the layout. The
stage resized 38,315 cells, of which 29,962 changed only their threshold
voltage, added 10 hold cells, and removed and moved none, so the ports,
pins, pin order, outline and the place of every cell of release 1.1 are
kept. The nets on the pins whose shapes changed were routed again at those
pins. The netlist is proved equal to the patched RTL of release 1.1
(``make eco2-equivalence``), and the views are in ``handoff/1.2/``.

The release run is recorded in ``runs/release_4.rst``. The main figures
of release 1.2 are given below, beside those of release 1.1.

================================  =====================  =====================
Figure                            Release 1.1            Release 1.2
================================  =====================  =====================
Logic power, workload             33.08 mW               30.84 mW
Power, workload                   70.5 mW                68.3 mW
Setup slack, SS, both modes       +22.2 ps               +3.7 ps
Hold slack, FF, both modes        +2.9 ps                +3.6 ps
Static IR drop                    1.96 %                 1.94 %
SLVT share                        15.62 %                8.94 %
Placed cells                      72,462                 72,472
Scan chains                       16 x 649               16 x 649
================================  =====================  =====================

An earlier layout of release 1.2 (run 14, commit ``12ec52d``,
``runs/release_3.rst``) missed the power goal with 31.16 mW, because its
guards allowed for the difference between the router's extraction and
sign-off's. Run 15, the fourth recipe, met the goal with 30.84 mW
(``runs/eco_2.rst`` section 5.3). Releases 1.0 and 1.1 are still built by
``make`` from the same commit, to the final DEFs of run 10 (sha256
``cfa37ea2...``) and of ECO 1 (``f71909dc...``).

6 Release 1.1
=============

Release 1.1 reads bit 24 of the evaluate packet as the orientation flag.
An evaluate with the flag at 1 returns the normal of -N in each of its
vertices, so a zero component stays +0.0 and every other component changes
its sign only (``doc/interface.rst`` section 5, ``doc/specification.rst``
section 4). Positions, tags, latency, throughput, pins and every other
behaviour are those of release 1.0, and an evaluate with the flag at 0
returns the same vertices in both releases.

The change is an ECO on the routed database of release 1.0. The frozen RTL
and the release 1.0 flow are unchanged. ``make eco-source`` applies
``eco/orientation_flag.patch`` (RTL, model, cases and bench) to a copy of
the sources in ``build/eco1/src``, the copy is synthesized with the
release's script, and the ECO stages add the changed logic to the
release's final database: 55 cells added, 12 removed, none moved or
resized, and 159 nets routed again, with 16 new scan flops, one in each
chain (``runs/eco_1.rst``). The ports, pins, pin order and outline of
release 1.0 are kept, and so is the place of every cell save the 12 that
the ECO removes. The ECO netlist is proved equal to the patched RTL
(``make eco-equivalence``). ``make eco-handoff`` writes the views of the
ECO layout into ``build/eco1/handoff``, and ``make eco-views`` copies the
LEF, Liberty and resolved SDC into ``handoff/1.1/``. The pins of the LEF
are those of release 1.0, which sign-off's ``frozen`` check (pins and pin
order) and ``scripts/check_pin_order.py`` show.

The release run is recorded in ``runs/release_2.rst``. From a clean
checkout of the release commit, ``make signoff`` built release 1.0 and the
ECO, gave SIGNOFF PASS for ``bullfinch`` and for ``bullfinch-eco1``, and
every own check passed on both layouts. ``signoff run
signoff/bullfinch_eco1.toml --release`` passed as well. The main figures of
release 1.1 are given below, beside those of release 1.0.

================================  =====================  =====================
Figure                            Release 1.0            Release 1.1
================================  =====================  =====================
Setup slack, SS, both modes       +22.2 ps               +22.2 ps
Hold slack, FF, both modes        +2.9 ps                +2.9 ps
Power, workload                   70.5 mW                70.5 mW
Static IR drop                    1.96 %                 1.96 %
SLVT share                        15.63 %                15.62 %
Placed cells                      72,419                 72,462
Scan chains                       16 x 648               16 x 649
================================  =====================  =====================

Release 1.0 is still built by ``make`` from the same commit, to the final
DEF of layout run 10 (sha256 ``cfa37ea2...``), and signed off by
``signoff/bullfinch.toml`` with its views in ``handoff/``.

7 Release 1.0
=============

Release 1.0 of Bullfinch is commit ``92dd82f`` of this repository.
It holds the RTL frozen at commit ``96519c1``, the outline of
``doc/specification.rst`` section 12, and the flow that builds layout run 10
(``runs/README.rst``). The release run is recorded in
``runs/release_1.rst``: from a clean checkout of the release commit, with
``build/`` empty, ``make signoff`` gave SIGNOFF PASS and every own check
passed, and ``signoff run signoff/bullfinch.toml --release`` passed as well.
Later commits on main change only the records and documents that name the
release.

8 Views
=======

Each release has a hand-off target that builds every view below from its
final layout, and a target that copies the text views into the
repository after a layout change. Those of releases 1.0 to 1.5 are
targets of commit ``fb8961b``. Those are the views that integration
reads without running the flow, each marked in its header as written by
the hand-off target. The whole sign-off run of each configuration proves
the committed set equal to the rebuilt one (check ``rebuilt``). The
targets and folders of each release are listed below.

=======  =========================  ===================================  ======================  ===============
Release  Hand-off target            Build folder                         Copy target             Committed in
=======  =========================  ===================================  ======================  ===============
1.0      ``make handoff``           ``build/handoff``                    ``make views``          ``handoff/``
1.1      ``make eco-handoff``       ``build/eco1/handoff``               ``make eco-views``      ``handoff/1.1/``
1.2      ``make eco2-handoff``      ``build/eco2/handoff``               ``make eco2-views``     ``handoff/1.2/``
1.3      ``make grade-handoff``     ``build/bullfinch_1600/handoff``     ``make grade-views``    ``handoff/1.3/``
1.4      ``make compact-handoff``   ``build/bullfinch_compact/handoff``  ``make compact-views``  ``handoff/1.4/``
1.5      ``make fix-handoff``       ``build/compact_eco1/handoff``       ``make fix-views``      ``handoff/1.5/``
1.6      ``make handoff``           ``build/bullfinch_compact/handoff``  ``make views``          ``handoff/1.6/``
=======  =========================  ===================================  ======================  ===============

Every release writes the files listed below.

=========================================  ===========  ==============================================
File                                       Committed    Written by
=========================================  ===========  ==============================================
bullfinch.gds                              no           GDS merge of the final layout (``flow/gds.py``)
bullfinch.lef                              yes          abstract of the final layout (``flow/handoff.tcl``)
bullfinch_SS.lib, _TT.lib, _FF.lib         yes          timing model, one session a corner (``flow/handoff.tcl``)
bullfinch.v                                no           final netlist with scan chains
bullfinch_slow.spef, bullfinch_fast.spef   no           extraction of the final DEF (``flow/handoff_parasitics.tcl``)
bullfinch_func.sdc, bullfinch_shift.sdc    yes          constraints of each mode as read, resolved (``flow/handoff_sdc.tcl``)
bullfinch.pins                             no           copy of ``doc/bullfinch.pins``
=========================================  ===========  ==============================================

Each Liberty view agrees with the routed block within 1 ps on 642 of its
644 pin figures (``runs/handoff_views.rst``). The pin order of the LEF is
held to ``doc/bullfinch.pins`` by ``scripts/check_pin_order.py`` inside
``make signoff``. ``doc/integration.rst`` gives the pins, budgets, clock
latency, reset, scan and power that a top needs, and its sections 8 to
13 what changes with releases 1.1 to 1.6.

9 Limits
========

The block was signed off by the sign-off command (version 1.6d) against
the specification's limits in ``signoff/bullfinch.limits.toml``: core_clk
at 703 ps with 21 ps of setup and 8 ps of hold uncertainty, timed at SS
with 5 % OCV and at TT and FF, in the functional and scan shift modes; the
port budgets of the command and vertex interfaces; a static drop of at
most 3 % per rail; signal routing on M1 to M7; at least 500 vertices per
kcycle and at most 24 cycles of latency on the workload; and the outline
fixed at RTL freeze. The project's own checks (``doc/checks.rst``) cover
the targets that the command does not measure: SLVT share, clock-tree
slew, the stall path at both corners, the scan chains, the four-state
reset, the macro words across a shift, the floorplan and the pin order.
Release 1.3 is held to
``signoff/bullfinch_1600.limits.toml``, which differs from these only in
the clock, the port budgets and the macro power for the drop, and release
1.4 to ``signoff/bullfinch_compact.limits.toml``, whose only difference
is the outline: a die of at most 29,134 um2. Releases 1.5 and 1.6 are
held to the same file as release 1.4.

The README compares the main targets with the figures of release 1.6,
and the README of commit ``fb8961b`` with those of releases 1.0 to 1.5.
The other targets are listed below, with the figures of the release
runs: commit ``2d5c33e`` for releases 1.0 to 1.2 (``runs/release_4.rst``),
commit ``1a259db`` for release 1.3 (``runs/release_5.rst``), commit
``9b0403f`` for release 1.4 (``runs/release_6.rst``) and the release run
of release 1.6 (``runs/release_8.rst``). Power is
taken by sign-off's ``power`` check on the workload at TT, macros
included, and for release 1.3 at 1.6 GHz. The vertex rate is four
vertices every six cycles at the release's clock (``doc/specification.rst``
section 13). The flag-path mutants are those of
``scripts/flag_mutants.sh`` in the patch.

=========================  =======  ============  ============  ============  ==============  ============  ============
Target                     Limit    Release 1.0   Release 1.1   Release 1.2   Release 1.3     Release 1.4   Release 1.6
=========================  =======  ============  ============  ============  ==============  ============  ============
Power, macros included     none     70.5 mW       70.5 mW       68.3 mW       80.6 mW         69.97 mW      70.69 mW
Vertex rate                none     948.0 per us  948.0 per us  948.0 per us  1,066.7 per us  948.0 per us  948.0 per us
Flag-path mutants caught   all      no flag       14 of 14      RTL of 1.1    RTL of 1.1      RTL of 1.1    14 of 14
Wrap mutants caught        all      no wrap       no wrap       no wrap       no wrap         no wrap       6 of 6
=========================  =======  ============  ============  ============  ==============  ============  ============

The size of each ECO was limited from its estimate and held by sign-off's
``frozen`` and ``goals`` checks, as listed below. Releases 1.0, 1.3, 1.4
and 1.6 are new layouts without an ECO.

=======  ===========================================================  ================================================
Release  Limit                                                        Result
=======  ===========================================================  ================================================
1.1      at most 80 cells added and 250 nets                          55 added, 12 removed, 159 nets
1.2      at most 45,000 resized and 60 added, none removed,           38,315 resized, 10 added, 0 removed, 14,826 nets
         at most 16,000 nets
1.5      no cell added, removed, resized or moved, at most 10 nets    0 added, removed, resized or moved, 9 nets
=======  ===========================================================  ================================================

10 Open points and estimates
============================

The points below are open or rest on estimates at release. None of them
fails a limit.

* **Size.** At four lanes, the largest count that the architecture
  allows, the block places 72,419 cells in release 1.0 and 72,472 in
  release 1.2, with 18 macros, against the planned 86,000 and 16, because
  every unit came out smaller than its estimate (``runs/synthesis.rst``).
* **Typical-only SRAM models.** The fakeram macros have one typical
  Liberty view, read at every corner with twice the OCV derate. Slack at
  the macro pins, the macros' power and therefore the static drop are
  estimates.
* **Margins of releases 1.0 to 1.2.** Hold at FF is +2.9 ps in releases
  1.0 and 1.1, into a table macro's address input. The recovery of
  release 1.2 spent the setup slack of release 1.1 down to +3.7 ps at SS,
  and its hold at FF is +3.6 ps, at a command input register that lost
  1.25 ps through the clock arrival, which the stage cannot give back
  (``doc/design_review.rst`` finding R-1). The stage plans on the same
  extraction as sign-off, so little is left beyond these figures, and
  they are the ones that a top inherits.
* **Margins of release 1.3.** The 1.6 GHz grade holds +2.8 ps of hold at
  FF, at a command input register, and 31.52 % of its cells are SLVT,
  against the cap of 35 %.
* **Margins of release 1.4.** The compact derivative holds +3.2 ps of
  hold at FF, on a scan hop inside lane 0, and its cells fill 74 % of the
  core. Its spare flops are not scan flops, so a fix that needs state
  would cost full scan.
* **Margins of release 1.6.** Hold at FF is +1.4 ps, from scan_in[7]
  to the first flop of its chain in mode ``func``, where the scan inputs
  keep the command interface's budget with a minimum delay of 0. Every
  other hold path has at least the +3.2 ps of release 1.4. Setup is
  +26.5 ps at SS.
* **The shift fault of releases 1.0 to 1.5.** These releases are not
  rebuilt and keep the fault of section 1.1. A top that keeps one of them
  must reload every patch and weight table after a scan shift.
* **The macro hold under test.** The two flops of the hold and the two of
  the reset synchronizer are outside the chains, so scan can neither set
  nor observe them, and a defect that disables the hold (a flop or a
  chip-enable gate input stuck at its releasing value) escapes the scan
  test. A production test that loads words, shifts, resets and reads them
  back finds it. ``scripts/check_macro_hold.py`` simulates one shift
  pattern with two reset orders, not every state that the chains can
  hold. That the hold covers every state rests on the design argument of
  ``doc/specification.rst`` section 8 and the state search of
  ``doc/design_review.rst`` section 8.
* **Release 1.5 and the frozen check.** Sign-off's ``frozen`` check fails
  its M1 item on release 1.5, because it counts the landing pads of the
  fix's new V1 vias as M1 changes. The merged M1 mask is unchanged
  (``make fix-masks``), and the item stands in ``signoff/pending`` as a
  fault of the command, so release 1.5's sign-off ends OPEN, not PASS.
  The wrap meetings of the bench (a waiting evaluate, the interlock, the
  placed resets) were placed with a probe of internal signals, which the
  bench does not repeat (``doc/verification.rst`` section 10.2).
* **DRC on sampled windows.** The sign-off command's DRC judges 69 of the
  345 windows of 10 um of this die in a run. Five draws on run 10 covered
  185 of them, all clean (``runs/release_1.rst`` section 3). On the ECO
  layout of release 1.1, 27 draws judged 91 of the 93 windows that hold
  its cells or rerouted wires, all clean, and two windows of ECO wires
  over a store bank were judged by none (``runs/eco_1.rst`` section 6).
  Release 1.2 changed cells or wires in 330 windows, of which the 31 draws
  of ``runs/eco_2.rst`` section 7 judged 255, all clean. The draws favour
  windows with many cells, and the other 75, mostly over the macros, are
  listed there. The 1.6 GHz grade is a new layout. Its whole sign-off run
  and 18 further draws, 19 in all, judged 243 of the 336 windows that
  hold its cells or wires, all clean, and the other 93, mostly over the
  macros, were judged by none
  (``runs/release_5.rst`` section 3). The compact derivative is a new
  layout on a die of 308 windows, of which its whole sign-off run and 12
  further draws judged 214, all clean, and the other 94, mostly over the
  macros, were judged by none (``runs/compact.rst`` section 6). The fix
  of release 1.5 changed wires in two windows, which two further draws
  judged, both clean (``runs/compact_eco_1.rst`` section 4). Release 1.6
  is a new layout on the same die, of which its whole sign-off run and
  ten further draws judged 206 windows, all clean, and the other 102,
  22 of them with standard cells, were judged by none
  (``runs/macro_hold.rst`` section 6). The markers in rules that stock
  ASAP7 blocks also break are not judged, and the macros are black boxes
  in DRC and LVS.
* **Flag path outside sign-off's mutants.** The mutants that sign-off draws
  need not touch the orientation flag, so release 1.1 rests for it on the
  14 mutants of ``scripts/flag_mutants.sh`` in the patch, every one caught
  (``doc/verification.rst`` section 9.3).
* **Unobservable mutants.** Fifteen mutants of three draws survive in
  release 1.0, because no port sequence that the specification allows can
  show them. Each is listed with its reason in ``doc/verification.rst``
  section 8.
* **Assumed M8 plan.** The drop of 1.96 % (2.03 % in the compact
  derivative) was computed with the supplies fed where the top's M8
  straps are assumed to cross the block's M7 pins (``doc/integration.rst``
  sections 4 and 11). A top with another plan must
  compute it again, and the drops of the two levels add.
* **Random cycles in the rtl check.** Compare points in the lanes' split
  multipliers rest on 20,000 random cycles, not a proof: 2,458 of 32,659
  in release 1.0, 2,457 of 32,707 in release 1.1, 2,441 in the 1.6 GHz
  grade and 2,459 of 32,710 in the compact derivative. The equivalence check itself proves the final netlist equal to
  the RTL, with scan_en at 0.
* **Shift mode in plain OpenSTA.** In shift mode, OpenSTA with the kit's
  clock gate leaves the register inputs behind the gates untimed, which
  the sign-off command times (``runs/handoff_views.rst``). A top that
  times shift mode with the kit's Liberty meets the same gap.

11 Make targets
===============

The project needs the sign-off command ``signoff``, the tools that
``tools/README.rst`` lists, the ASAP7 platform of OpenROAD-flow-scripts in
``$FLOW_HOME`` and the Python packages of ``model/requirements.txt``. A
stage reruns only when the content of its inputs changes. Every target
below works on release 1.6 in ``build/bullfinch_compact``, and the copy of
the sources with the three patches is ``build/bullfinch_compact/src``.

``make ci`` is the test command that CI calls. It first checks that
``build/`` has 15 GB free and makes the patched copy of the sources, and
then runs two chains side by side. The first runs the flow through
detailed routing, the hold ECO and the finish stage with their gates at
eight threads, the early sign-off on the placed DEF, the floorplan check,
the equivalence proof of the final netlist against the patched RTL and
the macro hold check on the final netlist. The second runs the patched
model tests, the sign-off of lock, design, bench, coverage and mutants of
the patched sources, and the mutant scripts of the orientation flag and
the slot wrap. Each step's wall time is printed at the end.

``make signoff`` rebuilds what changed, then runs the sign-off command,
the four-state testbench runs, the four-state reset of the final netlist,
every own check of ``doc/checks.rst`` and the two mutant scripts.

The other targets are listed below.

==============================================  ====================================================================
Target                                          Result
==============================================  ====================================================================
``make source``                                 the copy of the sources with the three patches applied in order
``make bench``, ``make bench-four-state``       the twelve testbench runs on the patched RTL, in two and four states
``make cases``                                  regenerates ``tests/cases/`` of the frozen sources from the reference
                                                model
``make place``, ``make route``, ``make gds``    the flow up to that stage (``route`` includes the hold ECO on the
                                                routed layout)
``make handoff``                                GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at the slow and
                                                fast corners, the resolved SDC of both modes and the pin order in
                                                ``build/bullfinch_compact/handoff``
``make views``                                  copies the LEF, Liberty and SDC views into ``handoff/1.6/``
``make view-timing``                            each Liberty view in a one-instance top against the routed block,
                                                and the resolved SDC read without the sign-off helper
``make equivalence``                            the equivalence proof of the final netlist against the patched RTL
``make picture``                                the layout picture (``doc/layout_1_6.png`` is its copy)
``make hold-report``, ``make table-paths``      hold buffers of the final layout by pin class and cause, and the
                                                weight-table paths and channel routing
==============================================  ====================================================================

12 Repository
=============

The folders of the repository are listed below. ``build/`` holds what
``make`` builds and is not part of the repository.

================  =====================================================================================
Folder            Content
================  =====================================================================================
``doc/``          specification, interface, floorplan, verification, model, own checks, design review,
                  integration notes, releases and pin order
``rtl/``          SystemVerilog, one module per file
``model/``        NumPy reference model and the case generator
``eco/``          the patches of releases 1.1, 1.5 and 1.6 to the RTL, model, cases and bench
``tests/cases/``  generated testbench cases, the small bad inputs of the own checks, and the sign-off
                  fault of the macro hold
``tb/``           self-checking testbench and the table macro's simulation model
``constraints/``  SDC of the modes ``func`` and ``shift``, and the flow's SDC, with those of the
                  1.6 GHz grade in ``constraints/bullfinch_1600/``
``flow/``         floorplan, power grid, scan, spare cells, placement, clock tree, routing, finish,
                  ECO, power recovery and hand-off scripts, the settings of the block, of the 1.6 GHz
                  grade (``settings_1600.tcl``) and of the compact derivative
                  (``settings_compact.tcl``), the grade's SLVT recovery, and the metal-only fix's
                  spare mapping, routing, splice and settings
``tools/``        all that names the synthesis, layout, simulation and equivalence tools, described
                  in ``tools/README.rst``
``scripts/``      testbench runner, CI steps, the own sign-off checks, the ECOs' DRC-window report,
                  the sign-off power by class, the mask comparison and the fix's path report
``signoff/``      sign-off configurations of releases 1.0, 1.1, 1.2, 1.3 (``bullfinch_1600.toml``),
                  1.5 (``bullfinch_compact_eco1.toml``) and 1.6 (``bullfinch_compact.toml``, which
                  signed off release 1.4 until then), the locked limits of each, the feed points of
                  the drop analysis in each outline, and the pending list while an item is open
``runs/``         table of layout runs and a record of each run that decided something
``handoff/``      LEF, Liberty and resolved SDC views of release 1.0 as ``make handoff`` wrote them,
                  of release 1.1 in ``handoff/1.1/``, of release 1.2 in ``handoff/1.2/``, of the
                  1.6 GHz grade in ``handoff/1.3/``, of the compact derivative in ``handoff/1.4/``,
                  of its metal-only fix in ``handoff/1.5/`` and of release 1.6 in ``handoff/1.6/``
================  =====================================================================================
