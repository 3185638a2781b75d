# Bullfinch

Bullfinch is the bicubic patch evaluation cache of a mobile GPU's
tessellator, one per shader cluster. It stores the control points of
uniform bicubic B-spline patches and the basis-weight tables, takes
evaluate commands for domain points (u, v) on one command stream, and
returns the position and the unnormalized normal of each point as FP32,
four vertices every six cycles. It is hardened as one flat ASAP7 block,
`bullfinch`, with one clock, `core_clk`, at 703 ps (1.422 GHz), 18 SRAM
macros and 72,472 placed cells. Release 1.2 is a power recovery on the
routed layout of release 1.1, which itself added the orientation flag of
the evaluate command to release 1.0 as a functional ECO. Release 1.3 is a
1.6 GHz speed grade (625 ps), `bullfinch_1600`, implemented anew from the
RTL of release 1.1 in the same outline, pins and macro places, with
76,341 placed cells (`doc/release.rst`).

![Routed layout of run 10, the layout of release 1.0; releases 1.1 and 1.2 keep every one of its cells in place, and the 1.6 GHz grade (doc/layout_1600.png) its floorplan](doc/layout.png)

## Targets and results

The table compares the specification's targets with the release runs.
Release 1.0 is layout run 10 (`runs/release_1.rst`). Release 1.1 is that
layout with the ECO of `runs/eco_1.rst` (`runs/release_2.rst`, commit
`59f87f9`). Release 1.2 is release 1.1's layout after the power recovery
of `runs/eco_2.rst`, run 15, and its figures come from the release run of
`runs/release_4.rst`: `make signoff` from a clean checkout of commit
`2d5c33e`, with the whole sign-off runs of all three layouts and the own
checks of `doc/checks.rst` on each. Release 1.3 is run 17 of
`runs/speed_grade.rst`, and its figures come from the release run of
`runs/release_5.rst`: `make signoff` from a clean checkout of commit
`1a259db`, which built all four layouts. Its limits are those of
`signoff/bullfinch_1600.limits.toml`, which differ from the others' only
in the clock, the port budgets and the macro power for the drop. The
stall-path rows of every release come from the own check in that release
run, which rebuilt all four layouts to their recorded final DEFs.
Figures at the macros rest on their typical-only Liberty and are
estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3, 1.6 GHz | Source |
|---|---|---|---|---|---|---|
| core_clk | 703 ps; 625 ps for 1.3 | 703 ps, met | 703 ps, met | 703 ps, met | 625 ps, met | sign-off `slack` |
| Setup slack, SS 0.63 V 100 C, 5% OCV, both modes | >= 0 | +22.2 ps | +22.2 ps | +3.7 ps | +27.7 ps | sign-off `slack` |
| Hold slack, SS, TT and FF, both modes | >= 0 | +2.9 ps at FF | +2.9 ps at FF | +3.6 ps at FF | +2.8 ps at FF | sign-off `slack` |
| Logic power on the workload, TT (goal of release 1.2) | <= 31.0 mW for 1.2 | 33.08 mW | 33.08 mW | 30.84 mW | 38.73 mW at 1.6 GHz | sign-off `goals`, `power` |
| Power on the workload, TT, macros included | none | 70.5 mW | 70.5 mW | 68.3 mW | 80.6 mW at 1.6 GHz | sign-off `power` |
| Throughput, sustained workload | >= 500 vertices per kcycle | 669 | 669 | 669 | 669 | bench `workload` |
| Vertex rate, four vertices every six cycles | none | 948.1 per us | 948.1 per us | 948.1 per us | 1,066.7 per us | `doc/specification.rst` section 13 |
| Latency, evaluate accept to first vertex | <= 24 cycles | 23 | 23 | 23 | 23 | bench `workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 86.7%, 85% | 86.7%, 85% | 86.7%, 85% | 86.7%, 85% | sign-off `mutants` |
| Mutants of the orientation flag path | all caught | no flag in release 1.0 | 14 of 14 | RTL of 1.1 | RTL of 1.1 | `scripts/flag_mutants.sh` (patch) |
| Stall path, vtx_ready pin to stall register, SS | >= 0 | +147.9 ps setup, +57.0 ps hold | +147.8 ps setup, +57.1 ps hold | +148.9 ps setup, +56.1 ps hold | +129.9 ps setup, +36.9 ps hold | `scripts/check_stall_path.sh` |
| Stall path, vtx_ready pin to stall register, FF | >= 0 | +237.9 ps setup, +19.8 ps hold | +237.9 ps setup, +19.9 ps hold | +238.3 ps setup, +19.1 ps hold | +205.2 ps setup, +15.9 ps hold | `scripts/check_stall_path.sh` |
| Stall path, stall register to every clock-gate enable, SS | >= 0 | +100.3 ps setup, +191.6 ps hold | +99.4 ps setup, +191.7 ps hold | +7.5 ps setup, +252.3 ps hold | +85.8 ps setup, +160.3 ps hold | `scripts/check_stall_path.sh` |
| Stall path, stall register to every clock-gate enable, FF | >= 0 | +371.0 ps setup, +98.8 ps hold | +370.5 ps setup, +98.9 ps hold | +329.9 ps setup, +125.5 ps hold | +328.0 ps setup, +83.2 ps hold | `scripts/check_stall_path.sh` |
| Clock-pin slew, every tree pin, SS, TT, FF, both modes | <= 60 ps | 51.7 ps at SS | 51.7 ps at SS | 50.6 ps at SS | 50.6 ps at SS | `scripts/check_clock_slew.sh` |
| SLVT share of cells | <= 35% | 15.63% | 15.62% | 8.94% | 31.52% | `scripts/check_slvt_share.py` |
| Static IR drop per rail, fed at the top's M8 crossings | <= 3% | 1.96% | 1.96% | 1.94% | 1.99% (macros at 1.69 and 0.90 mW) | sign-off `ir` |
| Starting utilization | 62% at RTL freeze; reported for 1.3 | 62.00% | 62.00% | 62.00% | 62.92% in the outline of 1.0 | `scripts/check_floorplan.py` |
| Outline, fixed at RTL freeze | 1.6:1, long edge south, die 32,360 to 32,385 um2 | 227.502 x 142.290 um, 32,371 um2 | unchanged | unchanged | unchanged, with pins and pin order | sign-off `goals`, `frozen` |
| Placed cells | about 86,000 | 72,419 at L = 4, the largest allowed | 72,462 | 72,472 | 76,341 | sign-off `placement` |
| Macros | 8 + 2 (L + 1) | 18 | 18 | 18 | 18, in the same places | `doc/floorplan.rst` |
| Scan | 16 chains, balanced | 16 x 648 flops, shift simulated | 16 x 649 flops, shift simulated | 16 x 649 flops, shift simulated | 16 x 649 flops, shift simulated | `scripts/check_scan_shift.py` |
| LEF pin order | as `doc/bullfinch.pins` | 369 of 369 in place | 369 of 369 in place | 369 of 369 in place | 369 of 369 in place | `scripts/check_pin_order.py` |
| ECO size, from each ECO's estimate | 1.1: cells added <= 80, nets <= 250; 1.2: resized <= 45,000, added <= 60, removed 0, nets <= 16,000 | no ECO | 55 added, 12 removed, 159 nets | 38,315 resized, 10 added, 0 removed, 14,826 nets | new layout | sign-off `frozen`, `goals` |

## Status

All four releases are signed off. From a clean checkout of commit
`1a259db`, `make signoff` built releases 1.0, 1.1 and 1.2 to their
recorded final DEFs and the 1.6 GHz grade, gave SIGNOFF PASS for
`bullfinch`, `bullfinch-eco1`, `bullfinch-eco2` and `bullfinch_1600`, and
every own check passed on all four layouts (`runs/release_5.rst`).
`signoff run signoff/bullfinch_1600.toml --release` passed as well.
Release 1.2 met its power goal with 30.84 mW in its fourth recipe
(`runs/eco_2.rst` section 5.3). The grade met 625 ps in its second layout
run, without a change to the RTL, after its SLVT share was brought under
the cap by a recovery step after each repair (`runs/speed_grade.rst`).
Nothing is pending, so the repository holds no `signoff/pending`.

The RTL is frozen as of commit `96519c1`. Release 1.1 changes it only
through the patch `eco/orientation_flag.patch`, which the build applies to
a copy in `build/eco1/src`, and release 1.2 only resizes cells of release
1.1's layout and adds ten hold cells. Both netlists are proved equal to
the patched RTL (`make eco-equivalence`, `make eco2-equivalence`). Both
layouts keep the ports, pins, pin order, outline and the place of every
cell of the layout before them, save the 12 gates that the ECO of release
1.1 removes. The 1.6 GHz grade is the patched RTL of release 1.1 as it
stands, synthesized and laid out anew in `build/bullfinch_1600`, and its
netlist is proved equal to that RTL (`make grade-equivalence`).

These points remain open or rest on estimates (`doc/release.rst`
section 7):

- At four lanes, the largest count the architecture allows, the block
  places 72,472 cells and 18 macros against the planned 86,000 and 16,
  because every unit came out smaller than its estimate
  (`runs/synthesis.rst`).
- Every figure at the macros rests on their typical-only Liberty, so the
  slack at macro pins, their power and the IR drop are estimates.
- Hold at FF is +2.8 ps in the 1.6 GHz grade, at a command input
  register, and its SLVT share is 31.52 % against the cap of 35 %.
- Hold at FF is +2.9 ps, into a table macro's address input, in releases
  1.0 and 1.1, and +3.6 ps in release 1.2, at a command input register
  that lost 1.25 ps through the clock arrival. Setup at SS is +3.7 ps in
  release 1.2, which spent the slack of release 1.1 for power. Its stage
  plans on sign-off's extraction, so little is left beyond these figures
  (`doc/release.rst` section 7).
- The drop assumes the top's M8 strap plan of `doc/integration.rst`
  section 4. A top with another plan must recompute it.
- The sign-off command's DRC judges 69 of the 345 windows of this die in a
  run. Five draws on release 1.0 covered 185 of them, all clean. On
  release 1.1, 27 draws judged 91 of the 93 windows that hold the ECO's
  cells or rerouted wires, all clean, and two windows with ECO wires over
  a store bank were judged by none (`runs/eco_1.rst` section 6). Release
  1.2 changed cells or wires in 330 of the 345 windows, and the 31 draws
  of `runs/eco_2.rst` section 7 judged 255 of them, all clean. The draws
  favour windows with many cells, and the 75 others, mostly over the
  macros, are listed there. The 1.6 GHz grade is a new layout, and its
  sign-off run with 18 further draws judged 243 of the 345 windows, all
  clean (`runs/release_5.rst` section 3). The
  rtl check left 2,457 of 32,707 compare points to 20,000 random cycles
  (2,441 in the grade).
- Sign-off's own draw of mutants need not touch the flag, so the flag path
  rests on the 14 mutants of `scripts/flag_mutants.sh`, all caught.
  Fifteen mutants of three draws survive in release 1.0 because no port
  sequence that the specification allows can show them
  (`doc/verification.rst`).
- In shift mode, OpenSTA with the kit's clock gate leaves the register
  inputs behind the gates untimed, which the sign-off command times
  (`runs/handoff_views.rst`). A top that times shift mode with the kit's
  Liberty meets the same gap.

## Hand-off views

`make handoff` builds the views of release 1.0 below into `build/handoff`,
`make eco-handoff` those of release 1.1 into `build/eco1/handoff`, and
`make eco2-handoff` those of release 1.2 into `build/eco2/handoff`, and
`make grade-handoff` those of the 1.6 GHz grade, release 1.3, into
`build/bullfinch_1600/handoff`. The
LEF, Liberty and resolved SDC views are also committed, those of release
1.0 in `handoff/`, of release 1.1 in `handoff/1.1/`, of release 1.2 in
`handoff/1.2/` and of release 1.3 in `handoff/1.3/`, and each
configuration's whole sign-off run proves its set
equal to the rebuilt one. `doc/integration.rst` covers what a top needs,
and its sections 8 and 9 what changes with releases 1.1 and 1.2.

| View | File |
|---|---|
| Layout | `bullfinch.gds` |
| Abstract | `bullfinch.lef` |
| Timing at SS, TT and FF | `bullfinch_SS.lib`, `bullfinch_TT.lib`, `bullfinch_FF.lib` |
| Netlist | `bullfinch.v` |
| Parasitics, slow and fast extraction | `bullfinch_slow.spef`, `bullfinch_fast.spef` |
| Constraints of modes func and shift, resolved | `bullfinch_func.sdc`, `bullfinch_shift.sdc` |
| Pin order | `bullfinch.pins` |

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, floorplan, verification, model, own checks, design review, integration notes, pin order |
| rtl/ | SystemVerilog, one module per file |
| model/ | NumPy reference model and the case generator |
| eco/ | the patch of release 1.1 to the RTL, model, cases and bench |
| tests/cases/ | generated testbench cases, and the small bad inputs of the own checks |
| tb/ | self-checking testbench and the table macro's simulation model |
| constraints/ | SDC of the modes `func` and `shift`, and the flow's SDC; those of the 1.6 GHz grade in `constraints/bullfinch_1600/` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finish, ECO, power recovery and hand-off scripts, the settings of the block and of the 1.6 GHz grade (`settings_1600.tcl`), and the grade's SLVT recovery |
| tools/ | all that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |
| scripts/ | testbench runner, CI steps, the own sign-off checks, the ECOs' DRC-window report and the sign-off power by class |
| signoff/ | sign-off configurations of releases 1.0, 1.1, 1.2 and 1.3 (`bullfinch_1600.toml`), the locked limits of both grades, the feed points of the drop analysis, and the pending list while an item is open |
| runs/ | table of layout runs and a record of each run that decided something |
| handoff/ | LEF, Liberty and resolved SDC views of release 1.0, as `make handoff` wrote them, of release 1.1 in `handoff/1.1/`, of release 1.2 in `handoff/1.2/` and of the 1.6 GHz grade in `handoff/1.3/` |

## Use

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Python needs
`model/requirements.txt`.

| Command | Result |
|---|---|
| `make ci` | the test command: a check that build/ has 15 GB free; model tests; sign-off of lock, design, bench, coverage and mutants; the flow through detailed routing, the hold ECO and the finish stage, with their gates; the early sign-off on the placed DEF; the floorplan check; the equivalence proof of the final netlist; then for release 1.1 the patched model tests, sign-off of lock, design, bench, coverage and mutants of the patched sources, the flag-path mutants, the ECO stages through their detailed route and the equivalence proof of the ECO netlist against the patched RTL; then for release 1.2 the power-recovery stages through their detailed route and finish, and the equivalence proof of their netlist; then for the 1.6 GHz grade its flow through detailed routing, the hold ECO and the finish stage, its early sign-off, the floorplan check against the outline and pins of release 1.0, and its equivalence proof |
| `make bench` | the eleven testbench runs on the RTL of release 1.0 |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make route`, `make gds` | the flow up to that stage, in `build/bullfinch` (`route` includes the hold ECO on the routed layout) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at the slow and fast corners, the resolved SDC of both modes and the pin order in `build/handoff` |
| `make views` | copies the LEF, Liberty and SDC views into `handoff/` |
| `make view-timing` | each Liberty view in a one-instance top against the routed block, and the resolved SDC read without the helper |
| `make eco-source`, `make eco-finish` | the patched copy of the sources in `build/eco1/src`, and the ECO layout of release 1.1 in `build/eco1` |
| `make eco-handoff`, `make eco-views` | the views of release 1.1 in `build/eco1/handoff`, and their copy into `handoff/1.1/` |
| `make eco-equivalence` | the equivalence proof of the ECO netlist against the patched RTL |
| `make eco2-finish`, `make eco2-handoff`, `make eco2-views` | the power recovery of release 1.2 on release 1.1's layout in `build/eco2`, its views in `build/eco2/handoff`, and their copy into `handoff/1.2/` |
| `make eco2-equivalence` | the equivalence proof of the netlist of release 1.2 against the patched RTL |
| `make grade-finish`, `make grade-handoff`, `make grade-views` | the 1.6 GHz grade of release 1.3 in `build/bullfinch_1600` (its copy of the sources in `src/`), its views in `build/bullfinch_1600/handoff`, and their copy into `handoff/1.3/`; any stage of the flow runs as `make grade-STAGE` |
| `make grade-equivalence` | the equivalence proof of the grade's netlist against its RTL |
| `make signoff` | rebuilds what changed, then runs the sign-off command and the own checks on release 1.0, again on release 1.1 with the flag-path mutants, again on release 1.2, and again on the 1.6 GHz grade with its four-state testbench runs |
| `make hold-report`, `make table-paths` | hold buffers of the final layout by pin class and cause, and the weight-table paths and channel routing |

A stage reruns only when the content of its inputs changes. `build/` is
not part of the repository.
