..
   ===========================================================================
   flow_gates.rst
   Stage gates and their failures on bad inputs
   ===========================================================================

=================
Flow gates
=================

1 Cause and fix
===============

The stage scripts reported unmatched constraints, unconstrained endpoints,
router violations and negative slack, but still ended with exit 0, so make
went on and CI could not fail on them. Only check_placement and
check_power_grid stopped a stage, and then without a count. Each stage
now ends with an error where such a condition can first be seen. It
prints one line, which starts with ``gate failed:`` and names the
condition and its count, on standard error so that make shows it beside
the tool's log. The shared checks are in ``flow/common.tcl``, which the
stamps of every stage already cover.

The gates and the stages that run them are listed below.

==========================  ======================  ==================================================
Condition                   Stages                  Check
==========================  ======================  ==================================================
Unmatched constraint        every SDC read          no "not found" or "does nothing" warning in the read
Unconstrained endpoint      place, detail_route     check_setup finds nothing
Illegal macro               floorplan, place        inside the core, N or FN, on the 2.160 um grid in
                                                    y and the site grid in x, without overlap, and
                                                    check_placement passes after placement
Unconnected supply          pdn, finish             every supply pin on VDD or VSS, check_power_grid
                                                    passes for both
Unrouted net                detail_route            every signal net of two or more pins has wires
Router violation            detail_route            each marker of the router's report is listed
Negative slack              finish                  setup at SS and hold at FF on the extraction are
                                                    not negative, or are listed
==========================  ======================  ==================================================

A row of ``signoff/pending`` lists a failure when its key names the
check, with no item or with an item pattern that matches. A router marker
is the item ``rules/TYPE/LAYER`` of ``routing`` (for example
``rules/CornerSpacing/M2``), and the slack items are ``setup/flow/slow``
and ``hold/flow/fast`` of ``slack``. The file does not exist yet, so
nothing is listed. The detailed route and finish stages write their
database and DEF before their gates, so that a failing layout can be
opened. make keeps no stamp for a failed stage.

2 Bad inputs
============

Each gate was run once on a bad input in a trial copy of the checkout. A
stage was run as make runs it, on four threads, from a copy of its input
database from the layout of run 8 (``place_route_4.rst``), with the one
change given in the table. The old scripts of commit ``29f1583`` were
run on the same inputs for comparison. The results are listed below.

======  ============  ============================================================  ======  ======
Case    Stage         Bad input                                                     Before  After
======  ============  ============================================================  ======  ======
1       place         SDC line with ``get_ports cmd_strobe``, which does not exist  exit 0  exit 1
2       place         ``vtx_tag[*]`` left out of the vertex output delays           exit 0  exit 1
3       floorplan     north band placed at the core top without the 2.160 um snap   exit 0  exit 1
4       place         B_1 moved 15.012 um west onto A_1, lane 3 B moved 1 um north  exit 1  exit 1
5       pdn           VDD pin of one flop moved to a new net ``stray_supply``       exit 0  exit 1
6       pdn           weight tables left out of the macro grid                      exit 1  exit 1
7       detail_route  ``vtx_data[17]`` marked special, so the router skips it       exit 0  exit 1
8       detail_route  router stopped after one round (``-droute_end_iter 1``)       exit 0  exit 1
9       finish        SDC with a 650 ps period and 20 ps hold uncertainty           exit 0  exit 1
======  ============  ============================================================  ======  ======

Before, case 4 failed on check_placement's 312 overlaps and case 6 on
check_power_grid, both without a count of the cause. The lines printed
after the change were as follows::

   1  constraints: 1 queries or commands in scratch/demo/sdc/constraints/flow.sdc match nothing
   2  check_setup: 8 output ports missing set_output_delay, 8 unconstrained endpoints
   3  macros: 8 of 18 macros illegal
   4  macros: 3 of 18 macros illegal
   5  supply: 1 of 135718 supply pins not on VDD or VSS
   6  supply: VDD grid not connected, 10 instances and 280 shapes cut off (PSM-0069)
   7  routing: 1 of 84198 signal nets have no wires
   8  routing: 2999 of 2999 router violations not listed in signoff/pending
   9  slack: setup -43.0 ps at the slow corner on 1467 endpoints and hold -5.8 ps
      at the fast corner on 415 endpoints, not listed in signoff/pending

The log names each illegal macro, for example in case 4::

   gate: macro g_lane\[3\].u_lane.u_weights.u_b_macro.u_macro off the grid at (207.306, 59.32)
   gate: macro u_store.g_row\[1\].u_channel.g_set\[0\].u_bank.u_macro overlaps u_store.g_row\[1\].u_channel.g_set\[1\].u_bank.u_macro

Cases 8 and 9 were run again with a trial pending file. With the row
``bullfinch:routing:rules/*/M2`` case 8 still failed on the 171 markers
off M2, and with ``bullfinch:routing`` it passed with exit 0. With
``bullfinch:slack:setup/*`` case 9 failed on hold alone.

3 Clean run
===========

The whole flow then ran from synthesis through finish (``make finish``,
four threads) in another copy of the checkout, and every gate passed. It
took 153 s: 10 s of synthesis, 41 s from the floorplan to the placement,
48 s for the clock tree, 27 s for the global route, 18 s for the detailed
route and 9 s for the finish. The gates add about a second to a stage.
The figures of that run are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Macros                          18 legal at the floorplan and placement
check_setup                     clean after placement and detailed route
Supply pins                     135,718 at the grid, 696,226 at the finish
Global route overflow           0
Router violations               0
Signal nets routed              83,705 of 83,705
Setup WNS, SS                   17.7 ps
Hold WNS, FF                    5.8 ps
Cells                           76,208 without fillers and taps, 18 macros
==============================  ==========================================

4 Not checked
=============

The endpoint gate was shown failing after placement only. After the
detailed route it is the same check on the same constraints. The
check_placement part of the placement gate was shown in a session of its
own, on a copy of the placed database with one cell moved onto another
(2 violations, overlap 1 and padding 1), because the stage legalizes the
cells before it checks. Opens and shorts beyond the router's markers are
left to the sign-off routing check. The rule names of the router's report
may differ from those of sign-off, so a pending row that names one rule of
sign-off can miss the same marker here. Slack rows for sign-off's own
items (``setup/func/...``) do not cover the flow's items. The stamps do
not cover ``signoff/pending``, so a new row does not rerun a stage that
has passed.
