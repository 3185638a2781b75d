# Bullfinch

Bullfinch is the bicubic patch evaluation cache of a mobile GPU's
tessellator, one per shader cluster. It stores the control points of
uniform bicubic B-spline patches and the basis-weight tables, takes
evaluate commands for domain points (u, v) on one command stream, and
returns the position and the unnormalized normal of each point as FP32,
four vertices every six cycles. It is hardened as one flat ASAP7 block,
`bullfinch`, with one clock, `core_clk`, at 703 ps (1.422 GHz), 18 SRAM
macros and 72,419 placed cells. This is release 1.0 (`doc/release.rst`).

![Routed layout of run 10](doc/layout.png)

## Targets and results

The table compares the specification's targets with the release run
(`runs/release_1.rst`): layout run 10 (`runs/README.rst`), built by
`make signoff` from a clean checkout of the release commit `92dd82f`,
the whole sign-off run on it and the own checks of `doc/checks.rst`.
Figures at the macros rest on their typical-only Liberty and are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk | 703 ps | 703 ps, met | sign-off `slack` |
| Setup slack, SS 0.63 V 100 C, 5% OCV, both modes | >= 0 | +22.2 ps | sign-off `slack` |
| Hold slack, SS, TT and FF, both modes | >= 0 | +2.9 ps at FF | sign-off `slack` |
| Throughput, sustained workload | >= 500 vertices per kcycle | 669 | bench `workload` |
| Latency, evaluate accept to first vertex | <= 24 cycles | 23 | bench `workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 86.7%, 85% | sign-off `mutants` |
| Stall path, pin to stall register, SS and FF | >= 0 | +147.9 ps setup, +19.8 ps hold | `scripts/check_stall_path.sh` |
| Stall path, stall register to 189 gate enables | >= 0 | +100.3 ps setup, +98.8 ps hold | `scripts/check_stall_path.sh` |
| Clock-pin slew, every tree pin, SS, TT, FF, both modes | <= 60 ps | 51.7 ps at SS | `scripts/check_clock_slew.sh` |
| SLVT share of cells | <= 35% | 15.63% | `scripts/check_slvt_share.py` |
| Static IR drop per rail, fed at the top's M8 crossings | <= 3% | 1.96% | sign-off `ir` |
| Starting utilization | 62% | 62.00% | `scripts/check_floorplan.py` |
| Outline, fixed at RTL freeze | 1.6:1, long edge south, die 32,360 to 32,385 um2 | die 227.502 x 142.290 um (1.599:1), 32,371 um2 | sign-off `goals` |
| Placed cells | about 86,000 | 72,419 at L = 4, the largest allowed | sign-off `placement` |
| Macros | 8 + 2 (L + 1) | 18 | `doc/floorplan.rst` |
| Scan | 16 chains, balanced | 16 x 648 flops, shift simulated | `scripts/check_scan_shift.py` |
| LEF pin order | as `doc/bullfinch.pins` | 369 of 369 in place | `scripts/check_pin_order.py` |

## Status

Release 1.0 is signed off. From a clean checkout of the release commit,
`make signoff` gave SIGNOFF PASS in both modes at SS, TT and FF, the
outline goal and the committed views included, and every own check
passed. `signoff run --release` passed as well (`runs/release_1.rst`). The
RTL is frozen as of commit `96519c1`, with the outline of
`doc/specification.rst` section 12. Closed since the first sign-off: hold
is repaired on the extracted routed layout, which took the hold buffers
from 5,305 to 1,516 (`runs/place_route_5.rst`), the open figures of the
earlier records are explained (`runs/closure_1.rst`), and the hand-off
views are complete and compared with the block (`runs/handoff_views.rst`).

These points remain open or rest on estimates (`doc/release.rst`
section 4):

- At four lanes, the largest count the architecture allows, the block
  places 72,419 cells and 18 macros against the planned 86,000 and 16,
  because every unit came out smaller than its estimate
  (`runs/synthesis.rst`).
- Every figure at the macros rests on their typical-only Liberty, so the
  slack at macro pins, their power and the IR drop are estimates.
- Hold at FF is +2.9 ps, into a table macro's address input. The hold ECO
  aims at 5 ps on the flow's extraction, which read at most 3.6 ps more
  hold slack than the sign-off's on run 9 (`runs/place_route_5.rst`
  section 3), so little is left beyond that margin.
- The drop assumes the top's M8 strap plan of `doc/integration.rst`
  section 4. A top with another plan must recompute it.
- The sign-off command's DRC judges 69 of the 345 windows of this die in a
  run. Five draws covered 185 of them, all clean. The rtl check left 2,458
  of 32,659 compare points to 20,000 random cycles.
- Fifteen mutants of three draws survive because no port sequence that
  the specification allows can show them. Each is listed with its reason
  in `doc/verification.rst`.
- In shift mode, OpenSTA with the kit's clock gate leaves the 21,972
  register inputs behind the gates untimed, which the sign-off command
  times (`runs/handoff_views.rst`). A top that times shift mode with the
  kit's Liberty meets the same gap.

## Hand-off views

`make handoff` builds the views below from the final layout into
`build/handoff`. The LEF, Liberty and resolved SDC views are also
committed in `handoff/`, and the whole sign-off run proves them equal to
the rebuilt ones. `doc/integration.rst` covers what a top needs.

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
| tests/cases/ | generated testbench cases, and the small bad inputs of the own checks |
| tb/ | self-checking testbench and the table macro's simulation model |
| constraints/ | SDC of the modes `func` and `shift`, and the flow's SDC |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finish and hand-off scripts |
| tools/ | all that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |
| scripts/ | testbench runner, CI steps and the own sign-off checks |
| signoff/ | sign-off configuration, the locked limits and the feed points of the drop analysis |
| runs/ | table of layout runs and a record of each run that decided something |
| handoff/ | LEF, Liberty and resolved SDC views, as `make handoff` wrote them |

## Use

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Python needs
`model/requirements.txt`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests; sign-off of lock, design, bench, coverage and mutants; the flow through detailed routing, the hold ECO and the finish stage, with their gates; the early sign-off on the placed DEF; the floorplan check; the equivalence proof of the final netlist |
| `make bench` | the eleven testbench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make route`, `make gds` | the flow up to that stage, in `build/bullfinch` (`route` includes the hold ECO on the routed layout) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at the slow and fast corners, the resolved SDC of both modes and the pin order in `build/handoff` |
| `make views` | copies the LEF, Liberty and SDC views into `handoff/` |
| `make view-timing` | each Liberty view in a one-instance top against the routed block, and the resolved SDC read without the helper |
| `make signoff` | rebuilds what changed, then runs the sign-off command and the own checks |
| `make hold-report`, `make table-paths` | hold buffers of the final layout by pin class and cause, and the weight-table paths and channel routing |

A stage reruns only when the content of its inputs changes. `build/` is
not part of the repository.
