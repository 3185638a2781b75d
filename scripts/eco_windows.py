#!/usr/bin/env python3
# ============================================================================
# eco_windows.py
# DRC windows that hold the ECO's cells and wires
# ============================================================================

"""List the windows of the sign-off DRC grid that hold a cell or a wire
that the ECO added, removed or routed again, and which of them the given
DRC runs judged.

The grid has ceil(width / 10 um) columns and ceil(height / 10 um) rows of
equal size over the die. A run's judged window is found from its clipped
layout: the window whose centre lies within the extents of the most
layers, since the clip keeps whole the shapes that cross its edges."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

WINDOW_UM = 10.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    """Units, die, components (name -> (master, x, y)) and the routing text
    of every net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)",
                             section.group(1), re.M):
        name, master, x, y = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    for block in section.group(1).split(" ;\n"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            nets[match.group(1)] = block
    return scale, box, components, nets


def wire_points(block, scale):
    """Every routed point of a net, with each segment's ends."""
    points = []
    for statement in re.split(r"\+ ROUTED|NEW", block)[1:]:
        coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
        last_x = last_y = None
        for x, y in coordinates:
            x = last_x if x == "*" else int(x) / scale
            y = last_y if y == "*" else int(y) / scale
            points.append((x, y))
            last_x, last_y = x, y
    return points


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, box):
        self.x0, self.y0, x1, y1 = box
        self.columns = math.ceil((x1 - self.x0) / WINDOW_UM)
        self.rows = math.ceil((y1 - self.y0) / WINDOW_UM)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def window(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.width)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.height)))
        return (column, row)

    def span(self, a, b):
        """Windows that a straight segment crosses."""
        (c0, r0), (c1, r1) = self.window(*a), self.window(*b)
        return {(c, r) for c in range(min(c0, c1), max(c0, c1) + 1)
                for r in range(min(r0, r1), max(r0, r1) + 1)}


def judged_windows(folder, grid):
    import klayout.db as db
    judged = set()
    names = sorted(name for name in os.listdir(folder) if re.match(r"window\d+\.gds$", name))
    if not names:
        raise CheckError(f"{folder}: no window layouts")
    for name in names:
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        top = layout.top_cell()
        boxes = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty():
                boxes.append((box.left, box.bottom, box.right, box.top))
        if not boxes:
            raise CheckError(f"{folder}/{name}: the window holds no layer")
        best = None
        for column in range(grid.columns):
            for row in range(grid.rows):
                x = grid.x0 + (column + 0.5) * grid.width
                y = grid.y0 + (row + 0.5) * grid.height
                inside = sum(1 for left, bottom, right, top_edge in boxes
                             if left <= x <= right and bottom <= y <= top_edge)
                if best is None or inside > best[0]:
                    best = (inside, (column, row))
        judged.add(best[1])
    return judged


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="DRC windows of the ECO's cells and wires.")
    parser.add_argument("--start", required=True, help="release final DEF")
    parser.add_argument("--final", required=True, help="ECO final DEF")
    parser.add_argument("--drc", action="append", default=[], help="drc folder of a sign-off run")
    arguments = parser.parse_args()

    try:
        scale, box, start_cells, start_nets = read_def(arguments.start)
        _, final_box, final_cells, final_nets = read_def(arguments.final)
        if box != final_box:
            raise CheckError("the two layouts have different dies")
        grid = Grid(box)

        filler = re.compile(r"^(FILLER|TAPCELL|DECAP)")
        reasons = defaultdict(set)
        for name, (master, x, y) in final_cells.items():
            if filler.match(master):
                continue
            if name not in start_cells or start_cells[name][0] != master:
                reasons[grid.window(x, y)].add("cell")
        for name, (master, x, y) in start_cells.items():
            if not filler.match(master) and name not in final_cells:
                reasons[grid.window(x, y)].add("removed cell")
        rerouted = 0
        for name, block in final_nets.items():
            routing = block[block.find("+ ROUTED"):] if "+ ROUTED" in block else ""
            before = start_nets.get(name, "")
            if routing == (before[before.find("+ ROUTED"):] if "+ ROUTED" in before else ""):
                continue
            rerouted += 1
            for statement in re.split(r"\+ ROUTED|NEW", routing)[1:]:
                ends = wire_points("+ ROUTED" + statement, scale)
                for a, b in zip(ends, ends[1:]):
                    for window in grid.span(a, b):
                        reasons[window].add("wire")
                for point in ends:
                    reasons[grid.window(*point)].add("wire")
        judged = {}
        for folder in arguments.drc:
            judged[folder] = judged_windows(folder, grid)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  could not run: {error}")
        return 1

    print(f"grid {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um, "
          f"{len(reasons)} hold the ECO ({rerouted} nets with new wires)")
    every = set().union(*judged.values()) if judged else set()
    for folder, windows in judged.items():
        print(f"run {folder}: {len(windows)} windows judged, {len(windows & set(reasons))} of them the ECO's")
    print(f"judged together: {len(every & set(reasons))} of {len(reasons)} ECO windows, "
          f"{len(every)} of {grid.columns * grid.rows} windows")
    left = sorted(set(reasons) - every)
    print(f"{'window':>9}  {'x um':>15}  {'y um':>15}  holds")
    for window in left:
        column, row = window
        print(f"{column:>4},{row:<4}  {grid.x0 + column * grid.width:7.2f}-{grid.x0 + (column + 1) * grid.width:<7.2f}"
              f"  {grid.y0 + row * grid.height:7.2f}-{grid.y0 + (row + 1) * grid.height:<7.2f}"
              f"  {', '.join(sorted(reasons[window]))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
