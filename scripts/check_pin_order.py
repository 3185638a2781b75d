#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py
# Pin order of the hand-off LEF against the pin file
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGE_TOLERANCE = 0.001


class CheckError(Exception):
    pass


def read_pin_order(path):
    """Pin names west to east, with bus lines expanded bit by bit."""
    if not os.path.exists(path):
        raise CheckError(f"no pin file {path}")
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) == 1:
                order.append(words[0])
            elif len(words) == 3:
                first, last = int(words[1]), int(words[2])
                step = 1 if last >= first else -1
                order += [f"{words[0]}[{bit}]" for bit in range(first, last + step, step)]
            elif words:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not order:
        raise CheckError(f"{path}: no pins")
    return order


def read_lef_pins(path, macro):
    """Signal pin shapes of one LEF macro: name to a list of rectangles."""
    if not os.path.exists(path):
        raise CheckError(f"no LEF file {path}")
    pins = {}
    found = False
    inside = False
    pin = None
    use = "SIGNAL"
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                found = found or inside
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
                pins[pin] = []
            elif pin and words[0] == "USE":
                use = words[1]
                if use in ("POWER", "GROUND"):
                    del pins[pin]
            elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                pins[pin].append(numbers)
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", macro]:
                inside = False
    if not found:
        raise CheckError(f"{path}: no macro {macro}")
    shapeless = [name for name, rects in pins.items() if not rects]
    if shapeless:
        raise CheckError(f"{path}: pins without a shape, such as {shapeless[0]}")
    return pins


def main():
    parser = argparse.ArgumentParser(description="LEF pin order against the pin file.")
    parser.add_argument("--lef", default=os.path.join(ROOT, "build", "bullfinch_compact", "handoff", "bullfinch.lef"))
    parser.add_argument("--pins", default=os.path.join(ROOT, "doc", "bullfinch.pins"))
    parser.add_argument("--macro", default="bullfinch")
    arguments = parser.parse_args()

    try:
        order = read_pin_order(arguments.pins)
        pins = read_lef_pins(arguments.lef, arguments.macro)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1

    results = []

    def report(name, detail, passed, items=()):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        for item in list(items)[:10]:
            print(f"        {item}")
        if len(items) > 10:
            print(f"        and {len(items) - 10} more")

    # Same pins
    missing = [f"{name} is not in the LEF" for name in order if name not in pins]
    extra = [f"{name} is not in the pin file" for name in sorted(pins) if name not in order]
    doubled = sorted({name for name in order if order.count(name) > 1})
    report("pins", f"{len(order)} in the pin file, {len(pins)} in the LEF",
           not missing and not extra and not doubled,
           missing + extra + [f"{name} is listed twice" for name in doubled])

    # South edge
    off_edge = [f"{name} lowest at y = {min(rect[1] for rect in rects):.3f}"
                for name, rects in sorted(pins.items())
                if min(rect[1] for rect in rects) > EDGE_TOLERANCE]
    report("south edge", f"{len(pins) - len(off_edge)} of {len(pins)} pins touch y = 0",
           not off_edge, off_edge)

    # West to east
    centre = {name: sum((rect[0] + rect[2]) / 2 for rect in rects) / len(rects)
              for name, rects in pins.items()}
    placed = sorted((centre[name], name) for name in pins if name in order)
    expected = [name for name in order if name in pins]
    wrong = [f"{got} at x = {x:.3f} where {want} belongs"
             for (x, got), want in zip(placed, expected) if got != want]
    shared = [f"{a} and {b} at x = {xa:.3f}" for (xa, a), (xb, b) in zip(placed, placed[1:])
              if abs(xa - xb) < EDGE_TOLERANCE]
    span = f"x = {placed[0][0]:.3f} to {placed[-1][0]:.3f}" if placed else "no pins"
    report("order west to east", f"{len(expected) - len(wrong)} of {len(expected)} in place, {span}",
           not wrong and not shared, wrong + shared)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
