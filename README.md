# Bullfinch

Bullfinch is the bicubic patch evaluation cache of a mobile GPU's
tessellator, one per shader cluster. It stores uniform bicubic B-spline
patches and their basis-weight tables, takes evaluate commands for domain
points (u, v) on one command stream, and returns the position and
unnormalized normal of each point as FP32, four vertices every six cycles.
It is one flat ASAP7 block, `bullfinch`, with one clock, `core_clk`, at
703 ps (1.422 GHz), 18 SRAM macros and 72,472 placed cells. Release 1.1
adds the orientation flag to release 1.0 as a functional ECO, release 1.2
is a power recovery on the layout of 1.1, and release 1.3 is a 1.6 GHz
grade (625 ps), `bullfinch_1600`, laid out anew from the RTL of 1.1 in the
same outline, pins and macro places, with 76,341 placed cells. Release 1.4,
`bullfinch_compact`, is the RTL of 1.1 at 703 ps laid out anew in 90 % of
the die, 215.568 x 134.730 um, with the same ports and pin order, 74,940
placed cells and spare gates for a metal-only fix. Release 1.5,
`bullfinch_compact-eco1`, is that fix: the load set now changes when a
patch stream wraps from slot 84 to 0, made with four spare gates of 1.4's
layout and nine nets routed again on V1 to M4, every cell and every other
mask left as in 1.4.

![Routed layout of run 10, the layout of release 1.0; releases 1.1 and 1.2 keep every one of its cells in place, and the 1.6 GHz grade (doc/layout_1600.png) its floorplan; the compact derivative is in doc/layout_compact.png and the wires of its metal fix in doc/layout_fix.png](doc/layout.png)

## Targets and results

The columns of releases 1.0, 1.1 and 1.2 come from `make signoff` on a
clean checkout of commit `2d5c33e` (`runs/release_4.rst`). The column of
release 1.3 and the stall-path rows of the first four columns come from
`make signoff` on a clean checkout of commit `1a259db`
(`runs/release_5.rst`), which rebuilt all four layouts to their recorded
final DEFs. Release 1.3
has its own limits (`signoff/bullfinch_1600.limits.toml`), which differ
only in the clock, the port budgets and the macro power for the drop.
The column of release 1.4 comes from `make signoff` on a clean checkout of
commit `9b0403f` (`runs/release_6.rst`), which rebuilt all five layouts
to their recorded final DEFs, and its limits
(`signoff/bullfinch_compact.limits.toml`) differ only in the outline.
The column of release 1.5 comes from the sign-off run and own checks of
run 21 at commit `1c9fa0d` (`runs/compact_eco_1.rst`), with the limits of
release 1.4. Figures at the macros are estimates, because the macros have
a typical-only Liberty. `doc/release.rst` section 8 gives the other
targets.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3, 1.6 GHz | 1.4, compact | 1.5, metal fix | Source |
|---|---|---|---|---|---|---|---|---|
| Setup slack at core_clk, SS 0.63 V 100 C, 5% OCV, both modes | >= 0 at 703 ps; 625 ps for 1.3 | +22.2 ps at 703 ps | +22.2 ps at 703 ps | +3.7 ps at 703 ps | +27.7 ps at 625 ps | +23.1 ps at 703 ps | +23.1 ps at 703 ps | sign-off `slack` |
| Hold slack, SS, TT and FF, both modes | >= 0 | +2.9 ps at FF | +2.9 ps at FF | +3.6 ps at FF | +2.8 ps at FF | +3.2 ps at FF | +3.2 ps at FF | sign-off `slack` |
| Logic power on the workload, TT | <= 31.0 mW for 1.2 | 33.08 mW | 33.08 mW | 30.84 mW | 38.73 mW at 1.6 GHz | 32.53 mW | 32.53 mW | sign-off `goals`, `power` |
| Sustained workload, throughput and latency from evaluate accept to first vertex | >= 500 vertices per kcycle, <= 24 cycles | 669, 23 cycles | 669, 23 cycles | 669, 23 cycles | 669, 23 cycles | 669, 23 cycles | 669, 23 cycles | bench `workload`, counted from the first to the last beat (the pipeline rate is 666.7, `doc/verification.rst` section 5) |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 86.7%, 85% | 86.7%, 85% | 86.7%, 85% | 86.7%, 85% | 86.7%, 85% | 86.7%, 85% | sign-off `mutants` |
| Stall path, vtx_ready pin to stall register, SS | >= 0 | +147.9 ps setup, +57.0 ps hold | +147.8 ps setup, +57.1 ps hold | +148.9 ps setup, +56.1 ps hold | +129.9 ps setup, +36.9 ps hold | +162.0 ps setup, +42.5 ps hold | +162.0 ps setup, +42.5 ps hold | `scripts/check_stall_path.sh` |
| Stall path, vtx_ready pin to stall register, FF | >= 0 | +237.9 ps setup, +19.8 ps hold | +237.9 ps setup, +19.9 ps hold | +238.3 ps setup, +19.1 ps hold | +205.2 ps setup, +15.9 ps hold | +243.2 ps setup, +16.3 ps hold | +243.2 ps setup, +16.3 ps hold | `scripts/check_stall_path.sh` |
| Stall path, stall register to every clock-gate enable, SS | >= 0 | +100.3 ps setup, +191.6 ps hold | +99.4 ps setup, +191.7 ps hold | +7.5 ps setup, +252.3 ps hold | +85.8 ps setup, +160.3 ps hold | +106.1 ps setup, +175.5 ps hold | +106.1 ps setup, +175.5 ps hold | `scripts/check_stall_path.sh` |
| Stall path, stall register to every clock-gate enable, FF | >= 0 | +371.0 ps setup, +98.8 ps hold | +370.5 ps setup, +98.9 ps hold | +329.9 ps setup, +125.5 ps hold | +328.0 ps setup, +83.2 ps hold | +379.8 ps setup, +92.8 ps hold | +379.8 ps setup, +92.8 ps hold | `scripts/check_stall_path.sh` |
| Clock-pin slew, every tree pin, SS, TT, FF, both modes | <= 60 ps | 51.7 ps at SS | 51.7 ps at SS | 50.6 ps at SS | 50.6 ps at SS | 53.9 ps at SS | 53.9 ps at SS | `scripts/check_clock_slew.sh` |
| SLVT share of cells | <= 35% | 15.63% | 15.62% | 8.94% | 31.52% | 14.90% | 14.90% | `scripts/check_slvt_share.py` |
| Static IR drop per rail, fed at the top's M8 crossings | <= 3% | 1.96% | 1.96% | 1.94% | 1.99% (macros at 1.69 and 0.90 mW) | 2.03% | 2.03% | sign-off `ir` |
| Starting utilization | 62% at RTL freeze; reported for 1.3 and 1.4 | 62.00% | 62.00% | 62.00% | 62.92% in the outline of 1.0 | 69.44% in its own outline | 69.44%, floorplan of 1.4 | `scripts/check_floorplan.py` |
| Outline, fixed at RTL freeze | 1.6:1, long edge south, die 32,360 to 32,385 um2; at most 29,134 um2 for 1.4 | 227.502 x 142.290 um, 32,371 um2 | unchanged | unchanged | unchanged, with pins and pin order | 215.568 x 134.730 um, 29,043.5 um2, with the ports and pin order of 1.0 | that of 1.4, with its cells, pins, clock tree and the masks below V1 and above M4 | sign-off `goals`, `frozen`, `make fix-masks` |
| Placed cells and macros | about 86,000 cells, 8 + 2 (L + 1) macros | 72,419 and 18 at L = 4, the largest allowed | 72,462 and 18 | 72,472 and 18 | 76,341 and 18, macros in the same places | 74,940 (1,056 spare) and 18 | 74,940 (4 spare gates used) and 18 | sign-off `placement`, `doc/floorplan.rst` |
| Scan | 16 chains, balanced | 16 x 648 flops, shift simulated | 16 x 649 flops, shift simulated | 16 x 649 flops, shift simulated | 16 x 649 flops, shift simulated | 16 x 649 flops, shift simulated | 16 x 649 flops, shift simulated | `scripts/check_scan_shift.py` |
| LEF pin order | as `doc/bullfinch.pins` | 369 of 369 in place | 369 of 369 in place | 369 of 369 in place | 369 of 369 in place | 369 of 369 in place | 369 of 369 in place | `scripts/check_pin_order.py` |

## Status

Releases 1.0 to 1.4 are signed off. On a clean checkout of commit
`9b0403f`, `make signoff` built releases 1.0 to 1.3 to their recorded
final DEFs and the compact derivative to run 20's, gave SIGNOFF PASS for
`bullfinch`, `bullfinch-eco1`, `bullfinch-eco2`, `bullfinch_1600` and
`bullfinch_compact`, and every own check passed on all five layouts
(`runs/release_6.rst`).

Release 1.5 is not signed off. Its sign-off run on run 21 passed every
check but one item of `frozen`, which ends it SIGNOFF OPEN: the command
counts the M1 landing pads of the fix's new V1 vias as M1 changes, though
each pad lies inside the cell pin that it lands on. The merged M1 mask of
releases 1.4 and 1.5 is identical, so the item stands in `signoff/pending`
as a fault of the command, and `make fix-masks` (`scripts/mask_changes.py`)
stands in for it. Every own check passed on run 21, and the fixed netlist
is proved equal to the patched RTL. On a clean checkout of commit
`f60f03e`, CI rebuilt all six layouts to their recorded final DEFs, and
the parts of `make signoff` for releases 1.0, 1.4 and 1.5 and the
sign-off run of 1.1 gave the same verdicts with every own check passing
(`runs/release_7.rst`). The rest of that `make signoff` (releases 1.2 and
1.3, and 1.1's own checks) was stopped for time and not run at this
commit. The RTL is frozen as of commit
`96519c1`, and later releases change it only through the patches in
`eco/`. Open points and estimates, such as the sampled DRC windows, are
listed in `doc/release.rst` section 9.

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
mutants, and the flow of every release through detailed routing with its
equivalence proof, in two chains side by side. `make signoff` rebuilds
what changed and runs the sign-off command and the own checks on all six
releases.
`doc/release.rst` section 10 lists every target. `build/` is not part of
the repository.
