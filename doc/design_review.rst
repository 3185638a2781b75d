..
   ===========================================================================
   design_review.rst
   Review findings on the plan and their coverage
   ===========================================================================

=========================
Bullfinch design review
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
readers who had no part in it. Each finding below was shown with a failing
case. The fix is the one now in the specification, and the last column names
the test or run that covers it. A status of *open* means that the covering
run has not yet been made on the current design.

The first table lists the findings on the first plan.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
DR-1   high      A registered cmd_ready that is high during  cmd_ready stays registered and opens only in          bench ``workload`` and ``gaps``:
                 a window takes a second evaluate in cycle   phases 4 and 5 of a window, and falls once an          eval_latency_cycles as the maximum over
                 1, whose first beat then comes at 28. A     evaluate is taken (interface section 1.1).             every evaluate, loads accepted at every
                 decoded cmd_ready leaves 120 ps port to                                                            offset
                 port, against 116 to 127 ps of cells.
DR-2   high      Copies of the ready register beside the     One stall register beside the vtx_ready pin,          routed STA of both stall-path segments at
                 clock gates stand up to 205 um from the     buffered to every gate enable in the same cycle.      SS and FF (``scripts/check_stall_path.sh``,
                 pin and miss the 279 ps input budget.                                                             +19.8 ps worst on run 10, release run
                                                                                                                   ``runs/release_1.rst``), port-register
                                                                                                                   skew in sign-off ``clocks`` (15.4 ps,
                                                                                                                   ``runs/signoff_3.rst``)
DR-3   high      With vtx_ready low during reset every gate  The local reset is ORed into every gate enable, and   bench ``reset`` with vtx_ready low from
                 enable is 0, so valid bits survive and an   the synchronizer, reset registers and stall register  before assertion to 10 cycles after
                 old vertex appears after release.           run on the ungated clock.                             release, and ``tools/check_reset.sh``
                                                                                                                   (four states, final netlist)
DR-4   high      A read issued while stalled loses its       Each macro is clocked through the clock gate of its   bench ``stalls`` (stalls of one and two
                 word, because the macro sees the edge and   access stage, so rd_out holds until the pipeline      cycles in each cycle of a window) with the
                 rereads or drives X.                        moves.                                                kit's bank model
DR-5   high      Back-to-back evaluates overwrite the        Macro outputs are registered at the first edge,       bench ``workload``: new patch, u and v in
                 lane weights and P of the first before it   weights are held once per window, P is converted as   every back-to-back window, every bit
                 has used them.                              it arrives and tangents are held.                     compared
DR-6   medium    A mirrored B' of -2048 negates to +2048,    Every encodable packet has a defined result:          bench ``edges`` (weights -2048 and 2047,
                 four weights of -1.0 on -32768 exceed 18    saturating negation, saturating narrowing, index      extreme points, indices 0 to 255)
                 bits, and an index of 200 wraps to 56.      clamp at 128 (specification section 3).
DR-7   medium    With scan_en at 1 the timer passes no       The flow's SDC leaves scan_en free, and only the      sign-off ``slack``, hold in ``shift`` at FF
                 edge through an ICG, so gated registers     sign-off modes fix it.                                (+2.9 ps on run 10, ``runs/signoff_3.rst``
                                                                                                                   and ``runs/release_1.rst``)
                 go untimed in shift while sign-off times
                 them.
DR-8   medium    Four bank pairs and the row-weight pair     The row-weight pair stands south of the band beside   floorplan check on the measured outline
                 make 217 um, the whole core width.          the row stage.                                        (``scripts/check_floorplan.py``)
DR-9   medium    A 25 fF SRAM clock pin on a leaf sized for  Each macro clock pin is a sink of its own gate,       ``scripts/check_clock_slew.sh`` at SS, TT
                 12 fF gives 75 ps of slew and 21 ps of      seen by the tree builder with its capacitance.        and FF (51.7 ps worst on run 10,
                 extra delay.                                                                                      ``runs/release_1.rst``), sign-off hold at
                                                                                                                   every macro input (+2.9 ps worst at FF,
                                                                                                                   ``runs/signoff_3.rst``), and
                                                                                                                   ``scripts/report_macro_skew.tcl`` (each
                                                                                                                   macro 14 to 31 ps after its address
                                                                                                                   register at FF on run 10)
DR-10  medium    Counted from the first accept, the ideal    The figure counts from the first to the last beat,    bench ``workload`` with a set switch
                 rate is below 500 for any length, and a     and a set switch puts the new set's first evaluate    inside the measured interval
                 set switch with the refill first loses a    ahead of the refill loads.
                 window.
=====  ========  ==========================================  ====================================================  ==========================================

2 Second review
===============

A second reading of the plan found the cases below. Each case held for the
plan and is fixed in the specification.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
R2-1   high      A vertex cache that raises vtx_ready only   The stall is the registered ready low while the       bench ``late_ready``, in sign-off ``bench``
                 after vtx_valid holds the stall register    output register holds a vertex (specification         and ``gatesim`` (``runs/signoff_3.rst``)
                 at 0 from reset, so nothing is accepted     section 6), so the pipeline fills the output
                 and the block hangs.                        register first.
R2-2   medium    A clock pin with 58 ps of slew at TT meets  The tree is built to 60 ps at the slow corner, and    ``scripts/check_clock_slew.sh`` on every
                 the plan's target but exceeds 60 ps at SS.  the own script reads every clock-tree pin (buffers,   clock-tree pin at SS, TT and FF in both
                                                             gates and clock pins) at every corner and mode.       modes (51.7 ps worst at SS on run 10,
                                                                                                                   ``runs/release_1.rst``)
=====  ========  ==========================================  ====================================================  ==========================================

3 Review of release 1.1
=======================

The orientation flag of release 1.1 and the plan of its ECO on the routed
layout of release 1.0 were reviewed by a reader who had only the change
and the plan. The cases below held for that plan. The fix is the one in the
patch, the ECO stages or the records, and ``runs/eco_1.rst`` gives the
figures of the covering runs.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
E-1    high      The start database holds its fill, so no    The ECO removes the fill first, places each copied    the ECO's placement gate, and sign-off
                 site is free for the new cells. A copied    gate at the centroid of its placed pins in four       ``frozen`` with placement kept
                 gate has no place, and start cells that     passes, and keeps every start cell locked while it
                 are placed again before hold repair can     legalizes, also through the hold repair, whose
                 move.                                       start cells are also dont_touch. Fill comes last.
E-2    medium    A new cell on a former filler site lies     None needed: signal routing is held to M2 to M7       router violations 0 in both ECO stages,
                 under an M1 wire of a net that is not       (``flow/settings.tcl``), so no M1 wire of a net       sign-off ``drc`` and ``lvs``
                 routed again.                               crosses a site.
E-3    medium    A sweep of cells without a load also        Only the drivers of nets that the ECO disconnected    sign-off ``frozen`` (12 removed gates,
                 removes tap cells, fill and other cells     are removed, recursively, and only gates with an      each listed), ``drc`` and ``lvs``
                 without an output.                          output that are not flops, clock gates or macros.
E-4    medium    Chains of 649 flops shift inverted data,    The shift check traces every chain and finds its      ``scripts/check_scan_shift.py`` on the ECO
                 four flag flops of a lane share a nearest   length and inversion itself. Chains take one new      netlist, and sign-off hold in ``shift``
                 chain, and new links join leaves of         flop each by a least-cost match improved by swaps,    and ``func`` at FF
                 different gated trees.                      and hold is repaired on the flow's constraints,
                                                             which time the scan links in both modes.
E-5    medium    A cone input whose release driver was       Nets are matched by simulated value, and every        ``make eco-equivalence`` (the equivalence
                 removed or rebuilt by the flow cannot be    release net of the same value whose driver survives   tool, ECO netlist against the patched RTL)
                 found by the driver's name.                 is tried. Where none survives, the driver is copied
                                                             from the patched netlist in turn.
E-6    medium    A sign test on the packed result leaves     The RTL takes the zero test on X, before packing.     cases ``flag_zero`` and ``flag_limits``
                 an underflowed X of one LSB at 0x00000000   Cases run both flags on both signs of X at overflow,  (offsets -128 to 127), ``flag_random`` and
                 with the flag set. A bench with zeros in    underflow and exact zeros, and bits 31 to 25 are      ``flag_single`` (bits 31 to 25 set), and
                 bits 31 to 25 lets a flag decoded from      drawn at random or set in ``flag_random`` and         ``scripts/flag_mutants.sh`` (zero test,
                 all of them survive.                        ``flag_single``.                                      infinity, flush and bit-select mutants)
E-7    low       Two separate syntheses map an unchanged     Registers are compared by simulated values of their   ``build/eco1/reports/eco_difference.rpt``
                 cone differently, so a structural hash      inputs, not by structure, so only the 12 sign bits    and the ``cells_added`` goal
                 counts it as changed and copies it.         of the lane results count as changed.
=====  ========  ==========================================  ====================================================  ==========================================

4 Review of release 1.2
=======================

The plan of the power recovery on the routed layout of release 1.1 was
reviewed by a reader who had only the work order and the plan. The cases
below held for that plan. The fix is the one in the stage scripts
(``flow/power_recovery.tcl``, ``flow/power_route.tcl``) or the records,
and ``runs/eco_2.rst`` gives the figures of the covering runs.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
P-1    high      The CLK pin of SDFHx4 and SDFHx1 differ,    Flop downsizing stays, as the work order allows it.   own clock-slew check at SS, TT and FF on
                 so each downsized flop reroutes its clock   No tree cell or clock gate may change. A clock leaf   the 1.2 layout, sign-off ``clocks``,
                 leaf, and its CLK load falls from 0.648 to  keeps its wires but at the changed pins, which the    ``frozen`` with clock_tree kept, and
                 0.492 fF, so the leaf's flops are clocked   incremental route takes off. Hold and setup ends      hold at FF in both modes
                 earlier and hold on their paths worsens.    give back the flops of their clock leaves when no
                                                             change on their paths explains a loss.
P-2    high      A guard of 12 ps lies under 10.3 ps of      The planning guard is 15 ps. After routing, the       flow setup after the route step (11.1 ps
                 flow optimism plus 2 ps for rerouting, and  layout is extracted and every end under 11 ps gives   in run 12), sign-off setup at SS in both
                 moves are timed on the start extraction,    back the changed cells near its worst path, which     modes
                 so rerouted and joined nets go unseen.      are routed again, until none is left. Buffer removal
                                                             is not done, since a joined net has no parasitics
                                                             until it is routed.
P-3    high      A removed buffer or a faster driver takes   No move may take a hold end at FF under 10.5 ps       ``hold_slack_ns`` goal (0.00289 ns) and
                 a hold end from 16 to 1.9 ps in the flow,   (2.9 plus 7.6 ps), nor one already under it more      sign-off hold at FF in ``func`` and
                 which repair lifts to 5.0 ps, while         than 1 ps lower, the shift of the port budgets. Hold  ``shift``
                 sign-off, 7.6 ps less optimistic there,     repair then keeps the release's 5 ps margin.
                 reads -2.6 ps.
P-4    medium    RVT cells in the final DEF without RVT      None needed: the flow already reads the RVT LEF and   the GDS stage, which fails on a cell
                 LEF, Liberty or GDS in the views.           Liberty for the clock-gate wrapper, the GDS merge     without a drawn view, sign-off ``drc``,
                                                             takes the RVT cells, and sign-off times every         ``lvs``, ``corners`` and ``power``
                                                             flavour used.
P-5    medium    The class bounds ignore timing and count    The estimate gives each class at the slack that its   ``runs/eco_2.rst`` section 2 and the
                 cells twice, and leave out the power of     cells have (30, 60 and 100 ps), notes the overlap     class table of the sign-off run
                 new hold cells.                             and ends in a verdict on the target.
P-6    medium    New hold buffers split nets, which the      None needed: placement counts only start cells that   sign-off ``frozen`` (run 12)
                 logic and placement keeps may flag.         moved or went, and logic allows buffers.
P-7    low       The SLVT share is gated only after the      The own SLVT-share check runs on the final layout of  ``make signoff`` on the 1.2 layout, and
                 first step, and the hand-off views and      release 1.2, and ``make eco2-views`` writes           the ``rebuilt`` check
                 the E-5 wording are not in the plan.        ``handoff/1.2/``. E-5 now names the equivalence
                                                             tool by its role.
=====  ========  ==========================================  ====================================================  ==========================================

The fourth recipe of the stage, which plans and checks the moves on
OpenRCX's extraction with smaller guards (``runs/eco_2.rst`` section 3.2),
was reviewed in the same way by a reader who had the work order and that
plan. The findings and what was done with them are listed below.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
R-1    high      A command input register at 3.5 ps of       None in the stage. The loss at these ends comes       ``hold_slack_ns`` goal (0.00289 ns) and
                 sign-off hold reads 1.14 ps in the flow,    through the clock arrival, which no change near them  sign-off hold at FF in both modes: run 15
                 and the 2 ps port tolerance lets it fall    can give back, and sign-off counts the port budget    read +3.6 ps at ``head_data[83]``, which
                 to -0.86 ps, or 1.5 ps in sign-off.         from the final mean arrival. The record gives the     had +4.85 ps in release 1.1
                                                             measured loss.
R-2    high      Hold repair in the finish step works on     The finish step times its final layout on OpenRCX     the finish step's gate (setup and hold at
                 the router's extraction, which reads setup  and stops the build where setup or hold is negative.  least 0 on OpenRCX), and sign-off setup
                 up to 10.3 ps more optimistic, so a hold    Run 15's 10 hold cells left setup at +3.2 ps in the   at SS (+3.7 ps in run 15)
                 cell can take an end to -10.3 ps in         flow, as before the step.
                 sign-off after the last OpenRCX check.
R-3    high      Only mode func is planned, so scan-enable   None needed: the stage's SDC leaves scan_en free, so  sign-off setup and hold in mode shift at
                 and shift hold paths are not guarded.       scan-in and scan-enable paths are timed at 703 ps     every corner, and the own scan-shift
                                                             for setup and at the same clock for hold. No buffer   simulation on the 1.2 netlist
                                                             is removed.
R-4    high      The hand-off SPEF need not be sign-off's    None needed: on release 1.1 the hand-off SPEF equals  the stage's route rounds, which extract
                 extraction, so the small bounds need not    sign-off's byte for byte apart from the date line,    every rerouted net, and sign-off
                 hold on the rerouted nets.                  and the route step extracts every net that it routes  ``parasitics`` and ``slack``
                                                             again with the same OpenRCX. The residual spread is
                                                             the timer session (port budgets, two corners).
R-5    medium    The route step has no outcome for ends      The route step stops the build where setup or hold    the route step's gates (run 15 was
                 still failing after round 4.                is negative after its last round, and leaves ends     clean in its second round)
                                                             between 0 and the guard to the finish step's gate.
R-6    medium    Removed buffers join nets that have no      None needed: no buffer is removed.                    sign-off ``frozen`` (cells_removed 0)
                 parasitics in the start SPEF.
R-7    low       The 300 ps slew limit is not derived, and   The limit is the Liberty's 320 ps less 20 ps for the  sign-off ``electrical`` and ``clocks``,
                 clock leaves and clock slew are not         nets of the finish step's hold cells, on the same     ``frozen`` with clock_tree kept, and the
                 checked in the route step.                  extraction as sign-off. Clock leaves keep their       own clock-slew check on the 1.2 layout
                                                             wires but at the changed pins (P-1).
=====  ========  ==========================================  ====================================================  ==========================================

5 Review of the 1.6 GHz grade
=============================

The plan of the 1.6 GHz grade (release 1.3) was reviewed before its first
layout by a reader who had only the requirements, the work order and the
plan, with the estimate of ``runs/speed_grade.rst`` section 1. The findings
and what was done with them are listed below. The runs named are those of
``runs/speed_grade.rst``.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
G-1    high      The stall register to the enables has       The segment is reported on the propagated tree at     own stall-path check on run 17: +85.8 ps
                 +99.4 ps in release 1.1, so 21.4 ps at      the tree, the route and sign-off of every run. The    setup at SS, +83.2 ps hold at FF; the pin
                 625 ps, and a layout like release 1.2's     grade has no power recovery that spends it. Copies    segment +129.9 ps and +15.9 ps
                 (+7.5 ps) would miss by 70.5 ps. The        of the stall register were kept in reserve and not
                 placement figure of the plan is on ideal    needed.
                 clocks.
G-2    high      Placement repair ends at 33.8 % SLVT, so    SLVT cells go back to LVT after every setup repair,   run 16 (37.37 %, not a release layout) and
                 the tree's repair, about 3.5 points more,   down to 32 % on paths that keep 10 ps                 own SLVT check on run 17: 31.52 %, with
                 takes the layout over the 35 % cap.         (``flow/vt_recovery.tcl``). The retime of a lane      sign-off setup +27.7 ps at SS
                                                             stage was not needed.
G-3    low       A macro moved for the grade in the shared   No macro moved. A move would go into                  DEF sha256 of releases 1.0 to 1.2 after
                 floorplan script moves it in release 1.0    ``flow/settings_1600.tcl``, which only the grade      the grade's flow changes: cfa37ea2,
                 too and breaks its recorded DEF.            reads, as every other setting of the grade does.      f71909dc and c594dbb5 rebuilt
G-4    medium    The grade's flow, equivalence and early     The grade's steps run in CI beside the others, and    CI wall time of each step
                 check add at least 7 minutes to CI's        their wall time is recorded (``runs/README.rst``).    (``runs/README.rst``)
                 22.5, past the 30 minute aim.
G-5    low       Committed views of the grade that no        ``[[rebuilt]]`` entries for the LEF, Liberty and      sign-off ``rebuilt`` of
                 check holds can go stale.                   SDC of ``handoff/1.3``.                               ``bullfinch_1600``
G-6    low       A top that reads the notes of 1.422 GHz     ``doc/integration.rst`` section 10 gives the clock,   the grade's sign-off ``sdc`` check against
                 closes its side of each port at the old     the budgets, the top's new shares, the power and the  the locked limits, and the resolved SDC
                 budgets, 31 to 39.5 ps too late.            views of the grade.                                   in ``handoff/1.3``
G-7    low       The bench's 669 vertices per kcycle lies    The rates are taken from four vertices in six         bench ``workload`` (669, at least 500)
                 above four vertices in six cycles, so a     cycles: 666.7 per kcycle, and 948.0 per us at
                 rate derived from it overstates the         1.422 GHz and 1,066.7 at 1.6 GHz. The bench figure
                 block's.                                    counts from the first to the last beat and stays as
                                                             it is.
G-8    low       The README gives only the stall path from   The README gives both segments at SS and FF for       own stall-path check of every release,
                 vtx_ready to the stall register, while      every release.                                        ``runs/speed_grade.rst`` section 5
                 release 1.2's worst segment is the other,
                 +7.5 ps at SS.
=====  ========  ==========================================  ====================================================  ==========================================

6 Review of the compact derivative
==================================

The plan of the compact derivative (release 1.4) was reviewed before its
first layout by a reader who had only the requirements, the work order
and the plan, with the estimate of ``runs/compact.rst`` section 1. The
findings and what was done with them are listed below. The runs named are
those of ``runs/compact.rst``.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
C-1    medium    The trial route of the estimate kept one    No blockage was added. The routed runs show that the  global route after the tree and detailed
                 overflowing track, before the tree, hold    channel is no tighter than release 1.0's east table   route of runs 18 to 20: 2, 1 and 3
                 cells and spares. The tightest gcell lies   column, whose tightest gcell was 91 %: the router     overflowing tracks, tightest gcell 90 % in
                 in lane 3's table channel (6.06 um of       clears it in every run, and a partial blockage would  lane 3's channel, 0 router violations;
                 rows between the halos), which all 138      move the channel's read registers away from their     CI's detailed route of the derivative
                 pins of the outer table leave past the      table.
                 inner one on M5 and up.
C-2    medium    One more layout takes CI from 29:32 past    CI runs two chains side by side: releases 1.0, 1.1,   CI wall time of each step
                 the 30-minute aim, and chains side by side  1.2 and the derivative in one, the function checks    (``runs/README.rst``)
                 can change a layout if a thread count       and the 1.6 GHz grade in the other. Each layout runs
                 differs from its recorded one. The          at the thread count of its recorded layout (six for
                 grade's floorplan check reads release       release 1.0, eight for the rest), and the grade's
                 1.0's final DEF, which the other chain      floorplan check waits for release 1.0's flow.
                 builds.
C-3    low       The plan's reason for the new table         ``doc/floorplan.rst`` section 9.2 gives the real      the macro table of ``doc/floorplan.rst``
                 arrangement was wrong: three side-by-side   reasons: release 1.0's east column would now end on   section 9.2, taken from run 20's DEF, and
                 pairs with the 15.12 um drop still fit in   the core's south edge under the vertex pins, and      the floorplan check's macro items
                 the east, ending on the core's edge, and    lane 1's pair now stands on its own side. The
                 the west column ends 2.16 um, not           distances are corrected.
                 4.32 um, above the core's edge.
C-4    low       The plan's channel and gap widths (10.04,   The document gives the widths of the placed macros    the flow's macro gate (site and macro
                 0.54 um) differ from its coordinates        (10.01 and 0.56 um in the band, 10.01 and 10.06 um    grid) and the floorplan check on run 20
                 (10.01, 0.56 um), and a macro placed from   in the table columns). The script snaps every macro
                 the text would fall off the site grid.      to the site and macro grids, as before.
C-5    low       The spare flops are clocked and in no       Every spare cell is named ``spare_``. The floorplan   floorplan check on run 20 (88 of 88 flops
                 chain, so a full-scan count is 69 flops     check allows a flop outside the chains only with      outside the chains are spare cells) and on
                 short, and the equivalence proof sees       that prefix, the scan and reset checks model the      run 18 with the block's settings (fails);
                 registers and gates that the RTL lacks.     spare flop, and the records count spares apart.       ``make compact-equivalence`` and sign-off
                 The share was quoted against the wrong      The share is given against the final function's       ``equiv`` and ``rtl`` on run 20
                 area.                                       cell area (1.03 % on run 20).
=====  ========  ==========================================  ====================================================  ==========================================

The review found no fault in the outline, the macro area, the pins, the
row-partial broadcast and the store's reads, the drop with 60 feed points,
the stall path, hold at FF or the SLVT share. It asked for two figures,
which the runs give. The pins stand on the M5 tracks of offset 0.012 um,
as in release 1.0, and sign-off's routing, DRC and LVS checks pass on
them. Each spare tie cell drives 23 pins, and sign-off's electrical check
finds no slew or capacitance over the limits on run 20.

7 Review of release 1.5
=======================

The plan of the metal-only fix (release 1.5) was reviewed before its
layout by a reader who had only the requirements, the work order and the
plan, with the mapping and estimate of ``runs/compact_eco_1.rst`` section
1. The reader worked the new D logic through every combination of reset,
LOAD_TARGET write, patch beat and word, and found it right. The findings
and what was done with them are listed below.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
F-1    medium    A net routed again whole loses any M1 or    Run 20 has no M1 wire on any signal net, only V1      route step's gates on run 21 (no fix net
                 M5 to M7 wire that it had, and a router     vias onto the pins. The route step fails when a net   with a held shape, before or after);
                 may add M1 patches where it lands a V1      of the fix has a shape on a held layer before or      ``scripts/mask_changes.py`` (M1 and M5 to
                 on a pin, so a held layer changes.          after routing, and the mapping reads no net with      M9 unchanged); sign-off ``frozen`` (M1
                                                             wires on M5 to M7 where it can do without. The        item pending, ``signoff/pending``)
                                                             merged M1 mask is unchanged. Sign-off's frozen
                                                             check counts the V1 landing pads as M1 changes.
F-2    medium    A branch from an existing pin must land a   The branch scheme was tried and failed as the case    route step on run 21: 0 violations, nine
                 second V1 beside the pin's own via, which   says (18 shorts and 18 minimum-area markers on M1).   nets; sign-off ``routing``, ``drc`` and
                 the router sees as another net's fixed      Every net of the fix is now routed again whole, on    ``lvs`` on run 21
                 shape, and other nets' M2 wires may cover   M2 to M4, among the fixed wires of the other nets.
                 the spare group's pins.                     The four used gates were reached with no violation.
F-3    medium    If the store took the set from the          ``pl_wr_set`` is the set register's output, taken by  ``wrap_stream`` in bench runs 2 and 7,
                 register one cycle after the word and       the store at the same edge as the word and the beat,  which evaluate slots 84 and 0 of both
                 beat, the wrap beat would be written to     so the wrap beat is written to the old set. The       sets, on RTL and on the fixed netlist
                 the new set and slot 84 of the old set      bench gives each slot its own data and evaluates      (sign-off ``bench`` and ``gatesim``)
                 would keep stale rows.                      slots 84 and 0 of both sets after the stream.
F-4    low       The plan freed ten spare inputs for nine    The mapping uses ten inputs (NOR2, NAND2, NOR2,       finish step's gates on run 21; floorplan
                 connections, which would leave one input    AO22), every one connected. The finish step fails     check's spare item (fails on a DEF with
                 floating, and its net goal was not a        when an unused spare input is off its tie, and the    one used input put back on the tie);
                 number.                                     floorplan check when a used gate is partly tied.      sign-off ``goals`` (nine nets)
                                                             The goal is at most 10 nets routed again.
F-5    low       The nets that the fix reads gain a load,    Slack through each such net was timed before and      ``scripts/report_fix_paths.tcl`` on runs
                 which slows the paths that they already     after on the sign-off extraction. The worst, through  20 and 21; sign-off ``slack`` on run 21
                 serve.                                      ``_044406_``, falls from +171.2 to +134.8 ps at SS.
                                                             No spare buffer was needed.
F-6    medium    CI has no routed database to start from     CI builds the derivative from the committed files,    CI wall time of each step
                 and no time budget for the fix.             to run 20's DEF, then runs the fix's stages, its      (``runs/README.rst``)
                                                             floorplan check, its equivalence proof, its mutants
                                                             and the sign-off of its function.
F-7    low       The plan named no equivalence run, no own   All of them run in ``make signoff`` on release 1.5,   ``make signoff``; ``doc/interface.rst``
                 check on the fixed layout, no rows for the  and ``doc/interface.rst`` gives rows M12 to M14.      rows M12 to M14; ``doc/specification.rst``
                 wrap in the ordering table and no note on   ``doc/specification.rst`` section 15 says what a fix  section 15
                 scan.                                       with state would cost.
=====  ========  ==========================================  ====================================================  ==========================================

The review found no fault in the single copy of the set register, the
clock-gate enable at the wrap, the wrap meeting a window, a waiting
evaluate, a LOAD_TARGET write or a reset, hold on the spare hops, the
scan chains after the fix, or the mutants.

8 Review of release 1.6
=======================

The macro hold of release 1.6 (``eco/macro_hold.patch`` and the scan
exemption of ``flow/settings_compact.tcl``) was reviewed by a reader who
had only the requirements, the plan, the fault report's case and the
patched sources. The reader searched an abstract model of the
synchronizer, the hold, the unit reset registers, a front-end valid bit
and an access register exhaustively (656 reachable states), shifted
random patterns through the chains of run 22's netlist over many seeds,
and ran the same on release 1.5's netlist, which lost 5 to 18 words a
run. No macro access after a shift was found before a full reset had
cleared the access state. These runs were made outside the repository.
The findings and what was done with them are listed below.

=====  ========  ==========================================  ====================================================  ==========================================
ID     Severity  Failing case                                Fix                                                   Covered by
=====  ========  ==========================================  ====================================================  ==========================================
H-1    low       core_rst_n is low through the shift but is  The macros stay disabled until the next reset, with   ``doc/integration.rst`` section 6; the
                 last sampled high before the last shift     no sign at the ports: a weight load writes no table   bench's scan trials, which reset after the
                 edges, so no internal reset follows the     and evaluates read undefined data, and nothing is     last shift edge and then read the macros
                 shift.                                      corrupted. ``doc/integration.rst`` section 6 now      (``doc/verification.rst`` section 11.2)
                                                             asks for the reset after the last shift edge,
                                                             counted from it, and says that the macros stay
                                                             disabled until then.
H-2    medium    No bench run drives scan_en, so ``assign    The seed-1 reset run ends with seven scan trials      ``+test=reset +seed=1 +scan=scan``;
                 hold = scan_en;`` (the behaviour of         that offer loads of other data while scan_en is high  ``scripts/check_macro_hold.py`` on the
                 release 1.5) passes all twelve runs.        and as it falls, reset, and read the words again.     final netlist
                                                             The mutant and the RTL of release 1.5 fail five of
                                                             them.
H-3    low       The hold's two flops and the                None in the design, since a scanned hold could be     ``doc/integration.rst`` section 6;
                 synchronizer's two are outside the chains,  released by a shift. A production test that loads     ``doc/release.rst`` section 10
                 and a defect that disables the hold (a      words, shifts, resets and reads them back finds such
                 flop or a chip-enable gate input stuck at   a defect, as the own check does in simulation.
                 its releasing value) escapes the scan
                 test.
H-4    low       The documents still said that every flop    The documents give the hold, the four plain flops     ``doc/specification.rst`` sections 8 and
                 is a scan flop, that the chip enables are   and their reason.                                     16, ``doc/integration.rst`` sections 6 and
                 held only while scan_en is high and that a                                                        13
                 shift overwrites the synchronizer, and
                 full scan needs a written reason for four
                 plain flops.
=====  ========  ==========================================  ====================================================  ==========================================

The review found no fault at power-up, in the fault report's case, with
core_rst_n high through the shift and the reset 0 to 20 cycles after it,
with core_rst_n rising at, just before or just after the fall of
scan_en, with a shift of one edge, in scan loops of one or two capture
edges, in a reset in mid-traffic with scan_en low (row M11), in the
first access after the reset, in the figures, in the crossing of
core_rst_n, which still has one synchronizer, or in the timing of the
hold, whose paths to the chip enables keep about 280 ps of setup.

