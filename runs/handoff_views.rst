..
   ===========================================================================
   handoff_views.rst
   Hand-off views against the routed block
   ===========================================================================

=====================================
Hand-off views of runs 9 and 10
=====================================

1 Run
=====

``make handoff`` was run on layout run 9, the layout of ``signoff_2.rst``,
with the scripts of commit ``cd7faf9`` on four threads. The parasitics are
now extracted by OpenROAD from ``6_final.def`` with the kit's rules file
and via resistance, as the sign-off command extracts them. ASAP7 has one
set of rules and the sign-off command scales neither corner, so
``bullfinch_slow.spef`` and ``bullfinch_fast.spef`` hold the same
extraction. Both equal the SS and FF parasitics of the sign-off run of
``signoff_2.rst`` apart from the date line. The single SPEF that the
hand-off copied before came from the place-and-route tool's own
extraction, which reads 73.7 pF of net capacitance on this layout against
67.2 pF.

Each Liberty view is written in a session of its own corner, from the
functional mode without driving cells, with the corner's SPEF read before
and after the constraints. The resolved SDC of each mode is written with
slow and fast loaded, so that the register that the port budgets count
from lies near the mean clock arrival at both corners.

Two builds of the views from the same layout gave identical files. A
clean checkout of commit ``181ad02`` rebuilt run 9 with ``make handoff``
in 3 minutes on four threads, with the same ``6_final.def`` and netlist,
and the same six committed views byte for byte. ``signoff run
signoff/bullfinch.toml --only rebuilt`` passed 6 of 6 in both checkouts.
With one setup entry of ``handoff/bullfinch_SS.lib`` moved by 10 ps it
failed::

   fail handoff/bullfinch_SS.lib: 1 entries differ from build/handoff/bullfinch_SS.lib:
        bullfinch/bus/cmd_data[0]/timing/rise_constraint/values (99.82 against 89.82)
   SIGNOFF FAIL bullfinch (not signed off): 0 passed; failed: rebuilt

2 Views against the block
=========================

``make view-timing`` reads each view in sta, in the one-instance top
``tests/cases/view_top.v``, and times the routed block in OpenROAD from
the final DEF and its SPEF at the same corner. Both sides take the
specification's budgets and loads without driving cells, and the top
takes the block's 5% derates and a propagated clock. The setup and hold
of an input are counted from the data's arrival at the port, so the
register that the block's budgets count from drops out of them. The
clock-to-output time is the arrival at the output port, with the clock
at zero on core_clk.

The binding bit of each figure is compared below. Times are in ps.

=========  =========================  ========  ========  ========  ========
Pins       Figure                     SS view   SS block  FF view   FF block
=========  =========================  ========  ========  ========  ========
cmd_data   setup                      89.82     89.66     41.97     41.86
cmd_data   hold                       201.06    201.17    126.46    126.45
vtx_ready  setup                      17.32     17.16     -5.27     -5.24
vtx_ready  hold                       147.59    147.71    99.58     99.57
vtx_data   clock to output, late      558.16    558.00    308.39    308.10
vtx_data   clock to output, early     367.41    367.83    210.16    210.29
cmd_ready  clock to output, late      455.95    455.94    254.54    254.56
cmd_ready  clock to output, early     383.16    383.66    220.18    220.32
=========  =========================  ========  ========  ========  ========

At TT the binding bits agree within 0.24 ps. Of the 644 figures of
single bits at each corner, 642 agree within 1 ps. The views written
before this change, rebuilt from run 9 with the previous script, are
compared in the same way below.

=======================================  ===============  ===============
Against the block                        Previous views   New views
=======================================  ===============  ===============
Figures within 1 ps, SS                  112 of 644       642 of 644
Figures within 1 ps, FF                  199 of 644       642 of 644
Largest difference of one bit, SS        22.0 ps          8.8 ps
Largest difference of one bit, FF        11.2 ps          5.2 ps
=======================================  ===============  ===============

3 Differences
=============

The previous views read the place-and-route tool's extraction, and read
it only after the constraints, so the register that the budgets count
from was chosen on unannotated timing. Both account for the previous
column above.

The two figures beyond 1 ps are the setup and hold of cmd_data[6], 8.80
and 5.96 ps at SS (6.24 and 4.63 at TT, 5.21 and 4.11 at FF). The
place-and-route tool's timer, which writes the views, gives the view's
10.85 ps of setup on the same layout and SPEF, and OpenSTA gives 2.05 ps.
The path runs from the port through a BUFx2 that drives 11.8 fF at 80 ps
of slew, and the two timers put the next two stages 3.8 and 4.8 ps
apart::

   OpenSTA          69.78  660.87 ^ _099247_/Y (AO221x2_ASAP7_75t_SL)
                    46.17  721.17 v _099250_/Y (AO33x2_ASAP7_75t_L)
   writing timer    73.61  661.37 ^ _099247_/Y (AO221x2_ASAP7_75t_SL)
                    51.01  726.63 v _099250_/Y (AO33x2_ASAP7_75t_L)

That bit does not bind the bus, whose setup cmd_data[0] sets.

Slack at the top differs from slack in the block by the clock arrival
that the budgets count from. The block's budgets count from the register
nearest the mean arrival, which at SS is reached at 269.42 ps late and
230.58 ps early (mean 250.00 ps), while the top counts from its own clock
edge. For cmd_data[0] at SS the top reads::

    -89.82  592.18   library setup time
            311.18   slack (MET)

and the block::

      0.28  269.42 ^ g_lane[2].u_lane.bd_pair[0][5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    281.00  550.42 ^ input external delay
             41.91   slack (MET)

The 269.27 ps between the two slacks is that arrival less the 0.15 ps by
which the view's setup differs. A top whose registers on these interfaces
are balanced to the block's mean arrival sees the block's budgets.

The views hold the clock tree's delay. With an ideal clock at the top,
the timer takes that delay off every check of the view
(``-228.40  453.60  macro clock tree delay`` at SS), so a top must time
the views with a propagated clock. The check arcs also hold the block's
5% derates, while the delay arcs do not. Timed without derates, the
view's late clock-to-output at vtx_data was 531.58 ps against the block's
558.00 ps, and the early one 386.75 against 367.83 ps. With the top's own
5% derates on cells and nets, which derate the view as an instance, they
agree within 0.5 ps, as in the table.

Both sides run without driving cells, as the views are written. A view
written with the BUFx2 driver on core_clk would carry that driver's delay
in every arc.

4 Resolved constraints
======================

Each resolved SDC was read in OpenROAD without the sign-off helper, on
the final DEF with its SPEF. The functional mode gives the slack of the
sign-off run of ``signoff_2.rst`` (setup +22.9 ps at SS, hold +5.9 ps at
FF), and shift mode its +74.4 ps of setup at SS.

=====  ======  ===========  ==========  ========================
Mode   Corner  Setup ps     Hold ps     Unconstrained endpoints
=====  ======  ===========  ==========  ========================
func   SS      22.90        17.52       0
func   FF      113.72       5.88        0
shift  SS      74.44        34.91       21,972
shift  FF      113.72       10.68       21,972
=====  ======  ===========  ==========  ========================

In shift mode every clock gate's SE is held at 1, and OpenSTA with the
kit's clock gate then passes no rising edge, so the 21,972 inputs of the
registers behind the gates are untimed. The sign-off command mends the
gate's arc and times them, so the shift hold above is not the block's.
A top that times shift mode with the kit's Liberty meets the same gap.

5 Views of run 10
=================

The views were written again from run 10, the final layout
(``place_route_5.rst``), and ``make view-timing`` ran on them with the
scripts of commit ``fbb9482``. The binding bit of each figure is listed
below in ps, view first and block second.

=========  =========================  ===============  ===============
Pins       Figure                     SS               FF
=========  =========================  ===============  ===============
cmd_data   setup                      93.53, 93.51     50.66, 50.69
cmd_data   hold                       220.91, 221.02   136.31, 136.29
vtx_ready  setup                      -15.02, -15.11   -21.51, -21.50
vtx_ready  hold                       179.11, 179.20   113.41, 113.41
vtx_data   clock to output, late      557.10, 557.01   310.08, 309.81
vtx_data   clock to output, early     367.57, 368.00   210.27, 210.40
cmd_ready  clock to output, late      459.81, 459.85   258.17, 258.15
cmd_ready  clock to output, early     386.64, 387.12   222.93, 223.03
=========  =========================  ===============  ===============

At SS, TT and FF, 643 of the 644 figures of single bits agree within
1 ps. The one beyond is the setup of cmd_data[6] again (8.64 ps at SS,
4.89 ps at FF), for the reason given in section 3. The budgets now count
from registers reached 267.97 ps late and 232.57 ps early at SS, around a
mean arrival of 250.27 ps. Read without the helper, the resolved SDC
gives the slack of the whole sign-off run on run 10 (``signoff_3.rst``)::

   func SS: setup 22.23 ps, hold 11.03 ps, 0 unconstrained endpoints
   func FF: setup 113.13 ps, hold 2.89 ps, 0 unconstrained endpoints
   shift SS: setup 73.16 ps, hold 35.14 ps, 21972 unconstrained endpoints
   shift FF: setup 113.13 ps, hold 10.75 ps, 21972 unconstrained endpoints

6 Not checked
=============

The LEF and GDS were not placed in a top, and no top was routed or
checked for DRC against the abstract. The LEF passed the pin order check
with 369 of 369 pins in place. Only cmd_data, vtx_ready, vtx_data and
cmd_ready were compared. cmd_valid, cmd_type, vtx_valid, vtx_tag, the
scan ports and the reset were not. The views are of the functional mode
only. Their pin capacitances and transition limits were not compared,
nor was any timer other than OpenSTA used at the top. Figures at the
macros rest on their typical-only Liberty and are estimates.
