# ============================================================================
# mask_changes.py
# Mask layers that differ between two layouts
# ============================================================================

"""Run as klayout -zz -r scripts/mask_changes.py -rd before=A.gds
-rd after=B.gds [-rd report=FILE] [-rd held=M1,M5]. Each drawing layer of
both streams is flattened and merged, and the area that only one of them
holds is printed as added and removed polygons. The script exits 1 when a
held layer differs, and 2 when a stream or its top cell cannot be read."""

import sys

import pya

LAYERS = [
    ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
    ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65),
    ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90),
]


def parameter(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"mask_changes: -rd {name}=... is missing")
        sys.exit(2)
    return value


def flat_layers(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"mask_changes: cannot read {path}: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"mask_changes: {path} has {len(tops)} top cells")
        sys.exit(2)
    top = tops[0]
    regions = {}
    for name, number in LAYERS:
        index = layout.find_layer(number, 0)
        region = pya.Region()
        if index is not None:
            region = pya.Region(top.begin_shapes_rec(index))
            region.merge()
        regions[name] = region
    return regions, layout.dbu


before_path = parameter("before")
after_path = parameter("after")
held = [name for name in parameter("held", "").split(",") if name]
before, dbu = flat_layers(before_path)
after, _ = flat_layers(after_path)

lines = [f"{'layer':6s} {'added':>8s} {'removed':>8s} {'added um2':>12s} {'removed um2':>12s}"]
changed = []
for name, _ in LAYERS:
    added = after[name] - before[name]
    removed = before[name] - after[name]
    if added.is_empty() and removed.is_empty():
        lines.append(f"{name:6s} {0:8d} {0:8d} {0.0:12.4f} {0.0:12.4f}")
        continue
    changed.append(name)
    lines.append(f"{name:6s} {added.count():8d} {removed.count():8d} "
                 f"{added.area() * dbu * dbu:12.4f} {removed.area() * dbu * dbu:12.4f}")
lines.append("layers changed: " + (", ".join(changed) if changed else "none"))
text = "\n".join(lines)
print(text)
report = globals().get("report")
if report:
    with open(report, "w") as handle:
        handle.write(text + "\n")

broken = [name for name in held if name in changed]
if broken:
    print(f"mask_changes: held layers differ: {', '.join(broken)}")
    sys.exit(1)
