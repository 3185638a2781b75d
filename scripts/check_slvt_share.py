#!/usr/bin/env python3
# ============================================================================
# check_slvt_share.py
# Share of SLVT cells in the final layout
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PERCENT = 35.0

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram")


class CheckError(Exception):
    pass


def read_components(path):
    """Master of every component in the COMPONENTS section of a DEF."""
    if not os.path.exists(path):
        raise CheckError(f"no DEF file {path}")
    masters = []
    declared = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if declared is None:
                match = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"{path}: cannot read component '{' '.join(words)[:60]}'")
            masters.append(words[2])
        else:
            raise CheckError(f"{path}: no COMPONENTS section" if declared is None
                             else f"{path}: the COMPONENTS section does not end")
    if len(masters) != declared:
        raise CheckError(f"{path}: {len(masters)} components against {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells.")
    parser.add_argument("--def", dest="def_file",
                        default=os.path.join(ROOT, "build", "bullfinch_compact", "6_final.def"))
    arguments = parser.parse_args()

    try:
        masters = read_components(arguments.def_file)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    unknown = set()
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
        elif MACRO.match(master):
            macros += 1
        else:
            match = FLAVOUR.search(master)
            if match:
                counts[match.group(1)] += 1
            else:
                unknown.add(master)
    if unknown:
        print(f"FAIL  check could not run: cells of no known flavour: {', '.join(sorted(unknown))}")
        return 1
    counted = sum(counts.values())
    if counted == 0:
        print("FAIL  check could not run: no standard cells other than fill, tap and decap")
        return 1

    print(f"{len(masters)} components: {counted} standard cells counted, "
          f"{physical} fill, tap and decap cells and {macros} macros left out")
    print("flavour  cells    share")
    for flavour in ("L", "SL", "R"):
        print(f"{flavour:7}  {counts[flavour]:6}  {100.0 * counts[flavour] / counted:6.2f} %")

    share = 100.0 * counts["SL"] / counted
    passed = share <= LIMIT_PERCENT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share: {share:.2f} % of {counted} cells, "
          f"limit {LIMIT_PERCENT:.0f} %")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
