#!/usr/bin/env python3
# ============================================================================
# power_classes.py
# Sign-off power by cell class and by move
# ============================================================================

"""Sum the per-instance power of two sign-off runs by cell class and by
threshold voltage, and the cells that differ between them by kind of
move. The inputs are the power/instances.tsv files that sign-off writes
(watts), with the start's first."""

import argparse
import re
import sys
from collections import defaultdict

MASTER = re.compile(r"^(?P<base>.+?)x(?P<drive>\d+p\d+|\d+|p\d+)(f|DC)?_ASAP7_75t_(?P<vt>L|SL|R)$")
CLASSES = ["flops", "clock tree", "clock gates", "hold cells", "buffers and inverters", "other logic",
           "spare cells"]


def read(path):
    """instance -> (cell, total watts); macros and physical cells are left out."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            name, cell, total = fields[0], fields[1], float(fields[-1])
            if cell.startswith(("fakeram", "FILLER", "TAPCELL", "DECAP")):
                continue
            rows[name] = (cell, total)
    if not rows:
        raise ValueError(f"{path}: no standard cell")
    return rows


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("SDF"):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if cell.startswith("HB") or name.startswith("hold"):
        return "hold cells"
    if cell.startswith(("BUF", "INV", "CKINV")):
        return "buffers and inverters"
    return "other logic"


def move(before, after):
    old, new = MASTER.match(before), MASTER.match(after)
    if not old or not new:
        return "other"
    flop = "flop " if before.startswith("SDF") else ""
    parts = []
    if old["drive"] != new["drive"] or old["base"] != new["base"]:
        parts.append("drive")
    if old["vt"] != new["vt"]:
        parts.append(f"{old['vt']}VT to {new['vt']}VT")
    return flop + ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="instances.tsv of the start's sign-off run")
    parser.add_argument("final", help="instances.tsv of the final layout's sign-off run")
    parser.add_argument("--each", action="store_true",
                        help="sum each run over its own cells, for two layouts made apart")
    arguments = parser.parse_args()
    try:
        start, final = read(arguments.start), read(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL  could not run: {error}")
        return 1

    print("Power by class, mW")
    if arguments.each:
        print(f"{'class':24} {'cells':>7} {'cells':>7} {'start':>8} {'final':>8} {'change':>8}")
    else:
        print(f"{'class':24} {'cells':>7} {'start':>8} {'final':>8} {'change':>8}")
    for which in CLASSES:
        names = [name for name, (cell, _) in final.items() if cell_class(name, cell) == which]
        if arguments.each:
            own = [name for name, (cell, _) in start.items() if cell_class(name, cell) == which]
            before = sum(start[name][1] for name in own) * 1e3
            counts = f"{len(own):7d} {len(names):7d}"
        else:
            before = sum(start[name][1] for name in names if name in start) * 1e3
            counts = f"{len(names):7d}"
        after = sum(final[name][1] for name in names) * 1e3
        print(f"{which:24} {counts} {before:8.3f} {after:8.3f} {after - before:8.3f}")
    total_start = sum(power for _, power in start.values()) * 1e3
    total_final = sum(power for _, power in final.values()) * 1e3
    counts = f"{len(start):7d} {len(final):7d}" if arguments.each else f"{len(final):7d}"
    print(f"{'all':24} {counts} {total_start:8.3f} {total_final:8.3f} {total_final - total_start:8.3f}")

    print()
    print("Power by threshold voltage, mW")
    for label, rows in (("start", start), ("final", final)):
        sums, counts = defaultdict(float), defaultdict(int)
        for cell, power in rows.values():
            match = MASTER.match(cell)
            vt = match["vt"] if match else "other"
            sums[vt] += power * 1e3
            counts[vt] += 1
        print(f"{label:6} " + "  ".join(f"{vt} {counts[vt]} cells {sums[vt]:.3f}" for vt in ("SL", "L", "R", "other")))

    print()
    print("Cells that changed, by move; power of those cells, mW")
    moves = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, power) in final.items():
        if name in start and start[name][0] != cell:
            entry = moves[move(start[name][0], cell)]
            entry[0] += 1
            entry[1] += start[name][1] * 1e3
            entry[2] += power * 1e3
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    for kind, (count, before, after) in sorted(moves.items(), key=lambda item: -item[1][0]):
        print(f"{kind:28} {count:7d} {before:8.3f} {after:8.3f} {after - before:8.3f}")
    print(f"{'added':28} {len(added):7d} {0.0:8.3f} {sum(final[n][1] for n in added) * 1e3:8.3f}")
    print(f"{'removed':28} {len(removed):7d} {sum(start[n][1] for n in removed) * 1e3:8.3f} {0.0:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
