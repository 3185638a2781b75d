# Bullfinch

Bullfinch is the bicubic patch evaluation cache of a mobile GPU's
tessellator, one per shader cluster. It stores uniform bicubic B-spline
patches and their basis-weight tables, takes evaluate commands for domain
points (u, v) on one command stream, and returns the position and
unnormalized normal of each point as FP32, four vertices every six cycles.
It is one flat ASAP7 block, `bullfinch`, with one clock, `core_clk`, at
703 ps (1.422 GHz) and 18 SRAM macros.

The repository builds release 1.6, the compact derivative
`bullfinch_compact`: 215.568 x 134.730 um, 74,987 placed cells (1,056 of
them spare) and the ports and pin order of every release. It has the
function of release 1.5 (the orientation flag and the load-set change at
the slot wrap) and a macro hold that keeps every SRAM chip enable low from
the first scan shift edge until the reset after the shift, so that a shift
no longer writes the macros. It is laid out anew from the frozen RTL with
the three patches of `eco/`. Releases 1.0 to 1.5, the full-size block with
its ECOs, the 1.6 GHz grade and the first compact layouts, are described
in `doc/release.rst` and built by commit `fb8961b`.

![Routed layout of run 22, release 1.6: store banks along the north edge, table macros in the west and east columns, the command pins in the western half of the south edge and the vertex pins in the eastern half](doc/layout_1_6.png)

## Targets and results

The figures come from `make signoff` on a clean checkout of commit
`fa6392c` (`runs/release_8.rst`), which rebuilt run 22 to its recorded
final DEF. The limits are those of `signoff/bullfinch_compact.limits.toml`,
the specification's with the derivative's outline. Figures at the macros
are estimates, because the macros have a typical-only Liberty.
`doc/release.rst` section 9 gives the other targets.

| Target | Limit | Release 1.6 | Source |
|---|---|---|---|
| Setup slack at core_clk, SS 0.63 V 100 C, 5% OCV, both modes | >= 0 at 703 ps | +26.5 ps | sign-off `slack` |
| Hold slack, SS, TT and FF, both modes | >= 0 | +1.4 ps at FF | sign-off `slack` |
| Sustained workload, throughput and latency from evaluate accept to first vertex | >= 500 vertices per kcycle, <= 24 cycles | 669, 23 cycles | bench `workload`, counted from the first to the last beat (the pipeline rate is 666.7, `doc/verification.rst` section 5) |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 86.7%, 85% | sign-off `mutants` |
| Macro words after a scan shift and the reset | unchanged | 0 of 3,328 changed, two reset orders | `scripts/check_macro_hold.py` |
| Stall path, vtx_ready pin to stall register, SS and FF | >= 0 | +158.2 ps setup, +41.7 ps hold at SS; +241.3 ps, +15.2 ps at FF | `scripts/check_stall_path.sh` |
| Stall path, stall register to every clock-gate enable, SS and FF | >= 0 | +118.4 ps setup, +151.8 ps hold at SS; +387.4 ps, +75.8 ps at FF | `scripts/check_stall_path.sh` |
| Clock-pin slew, every tree pin, SS, TT, FF, both modes | <= 60 ps | 49.1 ps at SS | `scripts/check_clock_slew.sh` |
| SLVT share of cells | <= 35% | 19.02% | `scripts/check_slvt_share.py` |
| Static IR drop per rail, fed at the top's M8 crossings | <= 3% | 1.92% | sign-off `ir` |
| Power on the workload, TT | reported | 70.69 mW, 33.26 mW of it logic | sign-off `power` |
| Outline | 1.6:1, long edge south, die at most 29,134 um2 | 215.568 x 134.730 um, 29,043.5 um2 | sign-off `goals`, `scripts/check_floorplan.py` |
| Starting utilization | reported | 69.36% | `scripts/check_floorplan.py` |
| Placed cells and macros | about 86,000 cells, 8 + 2 (L + 1) macros | 74,987 (1,056 spare) and 18 at L = 4, the largest allowed | sign-off `placement` |
| Scan | 16 chains, balanced | 14 x 649 and 2 x 648 flops, shift simulated; 4 plain flops of the reset synchronizer and the hold | `scripts/check_scan_shift.py`, `scripts/check_floorplan.py` |
| LEF pin order | as `doc/bullfinch.pins` | 369 of 369 in place | `scripts/check_pin_order.py` |

## Status

Release 1.6 is signed off. On a clean checkout of commit `fa6392c`,
`make signoff` rebuilt run 22, gave SIGNOFF PASS for `bullfinch_compact`,
and every own check, the four-state runs and both mutant scripts passed
(`runs/release_8.rst`). CI passed on a clean checkout of the same commit.

Releases 1.0 to 1.4 were signed off at their commits, and release 1.5
ends SIGNOFF OPEN on one item of `frozen` that stands in
`signoff/pending` as a fault of the command, which a run of the same
check on this machine's sign-off command repeated (`runs/release_8.rst`).
Releases 1.0 to 1.5 keep the shift fault that release 1.6 mends: a scan
shift can leave a pending write that their macros then perform, so a top
that keeps one of them must reload every patch and weight table after a
shift (`doc/release.rst` section 1.1). Their make targets, ECO scripts and
sign-off runs are those of commit `fb8961b`.

The RTL is frozen as of commit `96519c1`, and later releases change it
only through the patches in `eco/`. Open points and estimates, such as
the sampled DRC windows, the hold margin at a scan input and the scan
test of the macro hold, are listed in `doc/release.rst` section 10.

## Documents and use

The specification, with floorplan and clocking, is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`, and what a top needs is
in `doc/integration.rst`. `doc/release.rst` covers the releases, views,
make targets and folders, `doc/verification.rst` the testbench,
`doc/checks.rst` the own checks, and `runs/` the layout runs.

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Python needs
`model/requirements.txt`. `make ci` is the test command that CI calls. It
runs the model tests, the sign-off of lock, design, bench, coverage and
mutants, the mutant scripts, and the flow through detailed routing with
its early sign-off, floorplan check, equivalence proof and macro hold
check, in two chains side by side. `make signoff` rebuilds what changed
and runs the sign-off command and every own check on release 1.6.
`doc/release.rst` section 11 lists every target. `build/` is not part of
the repository.
