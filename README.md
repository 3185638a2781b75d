# Bullfinch

Bullfinch is the bicubic patch evaluation cache of a mobile GPU's
tessellator, one per shader cluster. It stores the control points of
uniform bicubic B-spline patches and the basis-weight tables, takes
evaluate commands for domain points (u, v) on one command stream, and
returns the position and the unnormalized normal of each point as FP32,
four vertices every six cycles. It is hardened as one flat ASAP7 block,
`bullfinch`, with one clock, `core_clk`, at 703 ps (1.422 GHz), 18 SRAM
macros and 76,208 placed cells.

![Routed layout of run 9](doc/layout.png)

## Targets and results

The table compares the specification's targets with the results of layout
run 9 (`runs/README.rst`), built by `make` from commit `f3d6d63`, and of
the whole sign-off run on it (`runs/signoff_2.rst`). Figures at the macros
rest on their typical-only Liberty and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk | 703 ps | 703 ps, met | sign-off `slack` |
| Setup slack, SS 0.63 V 100 C, 5% OCV, both modes | >= 0 | +22.9 ps | sign-off `slack` |
| Hold slack, SS, TT and FF, both modes | >= 0 | +5.9 ps at FF | sign-off `slack` |
| Throughput, sustained workload | >= 500 vertices per kcycle | 669 | bench `workload` |
| Latency, evaluate accept to first vertex | <= 24 cycles | 23 | bench `workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 86.7%, 85% | sign-off `mutants` |
| Stall path, pin to stall register, SS and FF | >= 0 | +110.2 ps setup, +34.3 ps hold | `scripts/check_stall_path.sh` |
| Stall path, stall register to 189 gate enables | >= 0 | +101.8 ps setup, +99.3 ps hold | `scripts/check_stall_path.sh` |
| Clock-pin slew, every tree pin, SS, TT, FF, both modes | <= 60 ps | 49.7 ps at SS | `scripts/check_clock_slew.sh` |
| SLVT share of cells | <= 35% | 14.85% | `scripts/check_slvt_share.py` |
| Static IR drop per rail, fed at the top's M8 crossings | <= 3% | 1.98% | sign-off `ir` |
| Starting utilization | 62% | 62.00% | `scripts/check_floorplan.py` |
| Outline | 1.6:1, long edge south | die 227.502 x 142.290 um (1.599:1) | `doc/specification.rst` section 12 |
| Placed cells | about 86,000 | 76,208 at L = 4, the largest allowed | `runs/synthesis.rst` |
| Macros | 8 + 2 (L + 1) | 18 | `doc/floorplan.rst` |
| Scan | 16 chains, balanced | 16 x 648 flops, shift simulated | `scripts/check_scan_shift.py` |
| LEF pin order | as `doc/bullfinch.pins` | 369 of 369 in place | `scripts/check_pin_order.py` |

## Status

The block is signed off. The whole sign-off run on layout run 9 gave
SIGNOFF PASS in both modes at SS, TT and FF, also under the release
bars, and every own check in `doc/checks.rst` passed on the same layout
(`runs/signoff_2.rst`). The
RTL is frozen as of commit `96519c1`, with the outline of
`doc/specification.rst` section 12.

These points remain open or rest on estimates:

- At four lanes, the largest count the architecture allows, the block
  places 76,208 cells and 18 macros against the planned 86,000 and 16,
  because every unit came out smaller than its estimate
  (`runs/synthesis.rst`).
- Every figure at the macros rests on their typical-only Liberty, so the
  slack at macro pins, their power and the IR drop are estimates.
- The drop assumes the top's M8 strap plan of `doc/integration.rst`
  section 4. A top with another plan must recompute it.
- DRC was judged on 69 of the 345 windows that the sign-off command draws
  for this die, and the rtl check left 2,457 of 32,659 compare points to
  20,000 random cycles.
- Fifteen mutants of three draws survive because no port sequence that
  the specification allows can show them. Each is listed with its reason
  in `doc/verification.rst`.
- The hand-off SDC of each mode holds every number resolved and needs no
  sign-off helper. In shift mode, OpenSTA with the kit's clock gate leaves
  the 21,972 register inputs behind the gates untimed, which the sign-off
  command times (`runs/handoff_views.rst`).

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

The required tools are the sign-off command `signoff` and the tools that
`tools/README.rst` lists, with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Python needs `model/requirements.txt`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests; sign-off of lock, design, bench, coverage and mutants; the flow through detailed routing with its gates; the early sign-off on the placed DEF; the floorplan check; the equivalence proof of the final netlist |
| `make bench` | the eleven testbench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make route`, `make gds` | the flow up to that stage, in `build/bullfinch` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at the slow and fast corners, the resolved SDC of both modes and the pin order in `build/handoff` |
| `make views` | copies the LEF, Liberty and SDC views into `handoff/` |
| `make view-timing` | each Liberty view in a one-instance top against the routed block, and the resolved SDC read without the helper |
| `make signoff` | rebuilds what changed, then runs the sign-off command and the own checks |

A stage reruns only when the content of its inputs changes. `build/` is
not part of the repository.
