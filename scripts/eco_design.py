#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched source copy
# ============================================================================

"""Write the design description of the patched copy with every path taken
from the project's root, so that sign-off reads the copy's RTL, bench, cases
and model. The specification stays the project's own."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Design description of a patched source copy.")
    parser.add_argument("copy")
    parser.add_argument("output")
    parser.add_argument("--clock-ns", type=float,
                        help="period and target of core_clk, for a speed grade")
    parser.add_argument("--flow-sdc", help="the flow's SDC, for a speed grade")
    arguments = parser.parse_args()
    copy, output = arguments.copy, arguments.output
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(copy, path)
        if not os.path.exists(full):
            raise SystemExit(f"{full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])

    if arguments.clock_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            raise SystemExit("the design description has no single core_clk")
        clocks[0]["period_ns"] = arguments.clock_ns
        clocks[0]["target_ns"] = arguments.clock_ns
    if arguments.flow_sdc is not None:
        if not os.path.exists(arguments.flow_sdc):
            raise SystemExit(f"{arguments.flow_sdc} does not exist")
        design["flow"]["sdc"] = [arguments.flow_sdc]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
