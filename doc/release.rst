..
   ===========================================================================
   release.rst
   Release 1.0 of the bullfinch hard macro
   ===========================================================================

===========================
Bullfinch release 1.0
===========================

1 Release
=========

Release 1.0 of Bullfinch is commit ``92dd82f`` of this repository.
It holds the RTL frozen at commit ``96519c1``, the outline of
``doc/specification.rst`` section 12, and the flow that builds layout run 10
(``runs/README.rst``). The release run is recorded in
``runs/release_1.rst``: from a clean checkout of the release commit, with
``build/`` empty, ``make signoff`` gave SIGNOFF PASS and every own check
passed, and ``signoff run signoff/bullfinch.toml --release`` passed as well.
Later commits on main change only the records and documents that name the
release.

2 Views
=======

``make handoff`` builds every view below from the final layout into
``build/handoff``. The text views that integration reads without running
the flow are committed in ``handoff/``, each marked in its header as
written by ``make handoff``, and the whole sign-off run proves them equal
to the rebuilt ones (check ``rebuilt``). ``make views`` copies them there
after a layout change.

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
latency, reset, scan and power that a top needs.

3 Limits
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
reset, the floorplan and the pin order.

4 Known limitations
===================

The limitations below are known at release. None of them fails a limit.

* **Typical-only SRAM models.** The fakeram macros have one typical
  Liberty view, read at every corner with twice the OCV derate. Slack at
  the macro pins, the macros' power and therefore the static drop are
  estimates.
* **DRC on sampled windows.** The sign-off command's DRC judges 69 of the
  345 windows of 10 um of this die in a run. Five draws on run 10 covered
  185 of them, all clean (``runs/release_1.rst`` section 3). The markers
  in rules that stock ASAP7 blocks also break are not judged, and the
  macros are black boxes in DRC and LVS.
* **Unobservable mutants.** Fifteen mutants of three draws survive,
  because no port sequence that the specification allows can show them.
  Each is listed with its reason in ``doc/verification.rst`` section 8.
* **Assumed M8 plan.** The drop of 1.96 % was computed with the supplies
  fed where the top's M8 straps are assumed to cross the block's M7 pins
  (``doc/integration.rst`` section 4). A top with another plan must
  compute it again, and the drops of the two levels add.
* **Random cycles in the rtl check.** 2,458 of 32,659 compare points in
  the lanes' split multipliers rest on 20,000 random cycles, not a proof.
  The equivalence check itself proves the final netlist equal to the RTL,
  with scan_en at 0.
* **Size.** At four lanes, the largest count that the architecture
  allows, the block places 72,419 cells and 18 macros against the planned
  86,000 and 16 (``runs/synthesis.rst``).
