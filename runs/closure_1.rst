..
   ===========================================================================
   closure_1.rst
   Open figures of the signed-off layout, run 9
   ===========================================================================

=========================================
Open figures of the signed-off layout
=========================================

Shift-mode setup slack
======================

Slack figures in this section are the sign-off command's, on its own
extraction, where no line names the flow. In run 8 and in run 9 the worst
setup path of the shift mode is the reset bound, from core_rst_n through
its input buffer into the first synchronizer stage
(``u_reset_sync.sample_n``). It is timed by
``set_max_delay -ignore_clock_latency`` in the path group of its own, so the
clocks' arrivals at the registers do not count, and the 5.0 ns period does
not bind. The next shift-mode path of run 9, cmd_data[0] into
``u_front_end.head_word[7]``, keeps +2,612.0 ps. The lines below are from
the shift-mode setup report at SS of the whole sign-off run on run 9
(``signoff_2.rst``), then from the same report on run 8
(``signoff_1.rst``)::

        1    2.6014    0.0514    0.0387    0.0409 ^ input6286/Y (HB1xp67_ASAP7_75t_L)
                       0.0514    0.0006    0.0415 ^ u_reset_sync.sample_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 0.1500    0.1500   max_delay
                                -0.0341    0.1159   library setup time
                                           0.0744   slack (MET)

        1    1.1591    0.0103    0.0197    0.0237 ^ input6285/Y (BUFx3_ASAP7_75t_L)
                                -0.0249    0.1251   library setup time
                                           0.1012   slack (MET)

The +301.2 ps that ``place_route_4.rst`` records for run 8 is not the
figure of the whole run of ``signoff_1.rst``, whose report has +101.2 ps in
shift mode under the same constraints as run 9. It belongs to a reset bound
of 350 ps with the input delay counted from the clock edge, which no commit
holds. Up to
commit ``750e7a2`` the bound was 350 ps with the input delay placed at the
mean clock arrival, and from ``f4f284f`` on it is 150 ps from the edge. To
compare the paths, run 8 was rebuilt by ``make finish THREADS=4`` from
commit ``12dc1ca``. Its final DEF has the sha256 (``db6dd323...``) of the DEF
that ``signoff_1.rst`` judged, and its flow figures are those of run 8
(setup +10.0 ps at SS, hold +6.2 ps at FF). The sign-off command's slack
check then ran on it with the constraints of ``12dc1ca`` and, once, with
those of ``f4f284f`` set back to 350 ps in an uncommitted copy. The figures
are listed below, with the time of each path in ps.

============================  ============  ============  ============  ============
Figure                        Run 8         Run 8         Run 8         Run 9
============================  ============  ============  ============  ============
Reset bound                   350           350           150           150
Input delay placed at         mean clock    edge          edge          edge
Constraints of                ``12dc1ca``   local copy    ``0c49efa``   ``f3d6d63``
Input delay                   276.6         0.0           0.0           0.0
Port buffer                   BUFx3         BUFx3         BUFx3         HB1xp67
Buffer delay                  19.7          19.7          19.7          38.7
Slew at D                     10.3          10.3          10.3          51.4
Arrival at D                  300.4         23.8          23.8          41.5
Setup time of the flop        24.9          24.9          24.9          34.1
Shift setup slack, SS         +24.6         +301.2        +101.2        +74.4
Functional setup slack, SS    +16.1         +16.1         +16.1         +22.9
============================  ============  ============  ============  ============

Under the same constraints the slack fell by 26.8 ps, because run 9 kept the
HB1xp67 that placement puts on the port, where run 8 had a BUFx3. The flow
made that difference when commit ``f4f284f`` changed the reset constraint,
which the flow reads too. Under the old bound the register's clock arrival
counted into the 350 ps, and after the clock tree stage the path had
+1.8 ps through the HB1xp67. The global route stage's setup repair, which
aims 10 ps past zero, then sized it up to BUFx3 (+5.6 ps). Under the new
bound the path has 69 ps or more at every stage, no repair touches it, and
the first stage also stands further from the buffer (2.6 fF of load against
1.2 fF). The flow's reports of run 8 show the step::

   4_cts_timing.rpt
        1    1.2   25.8   27.9  320.0 ^ input6285/Y (HB1xp67_ASAP7_75t_L)
                                  1.8   slack (MET)
   5_1_grt_timing.rpt
        1    1.3   10.8   20.3  319.2 ^ input6285/Y (BUFx3_ASAP7_75t_L)
                                  5.6   slack (MET)

Nothing else changed the layout between the two runs. Built by
``make finish THREADS=4``, commit ``750e7a2`` gives the final DEF of run 8
and its child ``f4f284f`` that of run 9 (``597b30e1...``). The flow's gates,
the frozen outline and the settings that came later leave the layout as it
is, and so does the thread count (main at ``17f5a05`` on four threads gives
run 9's DEF as well). No change follows, since the bound holds with 74.4 ps
and the shift mode has no other path near its period.

Table pairs and channels
========================

Run 10 (commit ``540d102``, ``place_route_5.rst``) has since replaced run 9
as the final layout, so its figures stand beside those of run 9 below.

``make table-paths`` (``scripts/report_table_paths.tcl``) ran on run 9, once
with the flow's extraction and constraints and once with the SS extraction
of the whole sign-off run and ``constraints/func.sdc``. The block's worst
setup slack at SS in these runs is +17.7 ps and +22.8 ps. The
sign-off's own timing gives +22.9 ps, as it reads its own copy of the clock
gate's Liberty. On run 10 the same two runs, the second with
``build/handoff/bullfinch_slow.spef``, give +17.4 ps and +22.2 ps, as does
the whole sign-off run on it (``signoff_3.rst``). Each pair's worst setup
path at SS from its output registers to its lane's weight registers is
listed below, flow figure first, with the cells of run 9 and then run 10.

=========  ==================  ==================  ===========  ======  ======
Pair       Run 9 slack (ps)    Run 10 slack (ps)   Distance um  Cells   Fanout
=========  ==================  ==================  ===========  ======  ======
lane 0     +492.3, +498.5      +496.5, +501.8      17.6         1, 1    2
lane 1     +458.3, +461.9      +493.4, +495.3      12.9         2, 1    2
lane 2     +468.3, +473.4      +483.6, +491.1      27.2         2, 1    2
lane 3     +477.4, +482.4      +508.2, +513.5      5.1          4, 1    2
row stage  +57.7, +60.1        +57.0, +61.9        --           19, 19  8
=========  ==================  ==================  ===========  ======  ======

Lane 1's paths are not within 10 ps of the block's worst, so the figures
went into ``doc/floorplan.rst`` section 7 as the margin that this floorplan
leaves, and the floorplan is unchanged. The pair does not stand 100 um from
the registers that it feeds. The placer, which is not fenced, put lane 1's
weight registers at (186.6, 24.3) um beside its pair and its multipliers in
the south-east corner. The row stage has no weight registers, and its row
shows the row multiply behind its output registers. The step after lane 1's
weight registers, its multiply, keeps +22.8 ps (+27.2 ps), which is within
10 ps of the block's worst. It is a path of 17 cells over 16 um, like the
multiply of every lane (+26.4 to +28.2 ps in the flow), and does not depend
on where the pair stands. On run 10 lane 1's multiply keeps +22.5 ps
(+27.8 ps), again within 10 ps of the block's worst, while its step from
the output registers keeps +493.4 ps.

The channels take 11.5 to 17.3 % of their free tracks (M2 to M7), the east
column 13.6 %, with 33.0 % in its tightest tile of 2.16 um and 52.2 % of M5
in one tile. The 89 % of run 8 and the 91 % of run 9 are the global route's
tightest gcells, counted against its own adjusted capacity. They lie over
the inner B' tables of lanes 2 and 1, where only M5 to M7 cross, not in the
channel. On run 9 the detailed routes fill M6 over those two tables to
37.4 % (lane 2) and 28.8 % (lane 1) on average, and to 68.3 % and 69.7 % in
the tightest tile.
On run 10 the channels take 10.7 to 17.0 %, the east column 12.8 %, and
the global route's tightest gcell (91 %) lies over lane 1's B' table again,
where M6 is filled to 28.9 % on average and to 65.1 % in the tightest tile.

The routing use is the project's own count of routed wire length against
the track length that supply wires and macro obstructions leave free. Vias,
the extra spacing of the clock's wide rule and the cells' own M2 shapes are
not counted. Its only cross-check is the whole core, where it gave 15.3 %,
while the global route's demand on run 9 came to 14.9 % of its resources
before their reduction and 20.7 % after it. Of the sign-off command only
the slack check was run here, on the rebuilt run 8. The other sign-off
figures of run 9 are those of the whole run of ``signoff_2.rst``.
