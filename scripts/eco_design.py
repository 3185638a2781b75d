#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched source copy
# ============================================================================

"""Write the design description of the patched copy with every path taken
from the project's root, so that sign-off reads the copy's RTL, bench, cases
and model. The specification stays the project's own."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py COPY OUTPUT", file=sys.stderr)
        return 2
    copy, output = sys.argv[1], sys.argv[2]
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

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
