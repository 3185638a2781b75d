#!/usr/bin/env python3
# ============================================================================
# report_port_slack.py
# Worst port slack of each interface from sign-off
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INTERFACES = [
    ("command in", "start", re.compile(r"^cmd_(valid|type|data)")),
    ("cmd_ready", "end", re.compile(r"^cmd_ready$")),
    ("vtx_ready", "start", re.compile(r"^vtx_ready$")),
    ("vertex out", "end", re.compile(r"^vtx_(valid|tag|data)")),
    ("scan_in", "start", re.compile(r"^scan_in\[")),
    ("scan_out", "end", re.compile(r"^scan_out\[")),
]
CORNERS = ("SS", "TT", "FF")


def worst_slacks(path):
    """Least setup and hold slack in ps of each interface in one report."""
    if not os.path.exists(path):
        sys.exit(f"FAIL  no sign-off timing report {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                sys.exit(f"FAIL  {path}: cannot read '{line.strip()}'")
            side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
            for name, role, pattern in INTERFACES:
                if pattern.search(start if role == "start" else end):
                    key = (name, side)
                    worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst port slack of each interface.")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff", "bullfinch"),
                        help="output folder of a sign-off run with its timing check")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    table = {}
    for corner in CORNERS:
        report = os.path.join(args.signoff, "timing", args.mode, corner, "sta.tsv")
        for key, slack in worst_slacks(report).items():
            table.setdefault(key, []).append((slack, corner))

    print(f"{'interface':<12} {'setup_ps':>9} {'corner':>6} {'hold_ps':>9} {'corner':>6}")
    missing = []
    for name, _, _ in INTERFACES:
        cells = []
        for side in ("max", "min"):
            found = table.get((name, side))
            if not found:
                missing.append(f"{name} {side}")
                cells += ["-", "-"]
                continue
            slack, corner = min(found)
            cells += [f"{slack:.1f}", corner]
        print(f"{name:<12} {cells[0]:>9} {cells[1]:>6} {cells[2]:>9} {cells[3]:>6}")
    if missing:
        sys.exit(f"FAIL  no timed path for {', '.join(missing)} in mode {args.mode}")


if __name__ == "__main__":
    main()
