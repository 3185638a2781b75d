#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin and scan targets of the placed layout
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "bullfinch_compact")

UTIL_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
HALO_TOLERANCE = 0.5
TOP_SIGNAL_LAYER = 7


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

REQUIRED_SETTINGS = ("target_util", "aspect_ratio", "macro_halo", "scan_chains",
                     "signal_layers", "clock_layers", "pin_layer", "pin_file")


def read_settings(path, required=REQUIRED_SETTINGS):
    """Values of plain 'set NAME VALUE' lines of the flow's settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    for name in required:
        if name not in settings:
            raise CheckError(f"{path}: no setting {name}")
    return settings


def read_lef_macros(paths):
    """Size, output pins and signal pin places of every LEF macro."""
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF file {path}")
        name = None
        pin = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pin_x": [], "outputs": set(), "inputs": set()}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif name and pin and words[0] == "USE":
                    use = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    macros[name]["inputs"].add(pin)
                elif name and pin and words[0] == "RECT" and use in ("SIGNAL", "CLOCK"):
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    """The parts of a DEF that the checks need."""
    if not os.path.exists(path):
        raise CheckError(f"no DEF file {path}")
    design = {"units": None, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "routed_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(h) for h in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        name = text.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    elif section == "NETS":
        name = text.split()[1]
        head = re.split(r"\+\s+(ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT)", text, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text):
            design["routed_layers"].add(layer)


def read_pin_order(path):
    order = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) == 1:
                order.append(words[0])
            else:
                first, last = int(words[1]), int(words[2])
                step = 1 if last >= first else -1
                order += [f"{words[0]}[{bit}]" for bit in range(first, last + step, step)]
    return order


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


# ============================================================================
# Checks
# ============================================================================

def core_box(design):
    if not design["rows"]:
        raise CheckError("the DEF has no rows, so its core is unknown")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    return x0, y0, x1, y1


def check_outline(design, settings, macros, report, judge_utilization=True):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    aspect = width / height
    target = float(settings["aspect_ratio"])
    long_edge = "south" if width > height else "west"
    report("aspect ratio", f"{aspect:.4f} ({width:.3f} x {height:.3f} um, long edge {long_edge})",
           abs(aspect - target) <= target * ASPECT_TOLERANCE and width > height)
    if "die_area_max" in settings:
        ceiling = float(settings["die_area_max"])
        report("die area", f"{width * height:.1f} um2, at most {ceiling:.1f}", width * height <= ceiling)

    cx0, cy0, cx1, cy1 = core_box(design)
    row_height = macros["TAPCELL_ASAP7_75t_L"]["size"][1]
    core_area = (cx1 - cx0) / units * ((cy1 - cy0) / units + row_height)
    cells = 0.0
    blocks = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in macros:
            raise CheckError(f"component {name}: master {master} is in no LEF")
        w, h = macros[master]["size"]
        if master.startswith("fakeram"):
            blocks += w * h
        elif not master.startswith(("TAPCELL", "FILLER")):
            cells += w * h
    utilization = (cells + blocks) / core_area
    detail = f"{100 * utilization:.2f} % (cells {cells:.1f}, macros {blocks:.1f}, core {core_area:.1f} um2)"
    if judge_utilization:
        target = float(settings["target_util"])
        report("starting utilization", detail, abs(utilization - target) <= UTIL_TOLERANCE)
    else:
        print(f"NOTE  starting utilization: {detail}, reported only, as the outline is another layout's")


def check_same_outline(design, reference, report):
    """Die, core rows and every pin's layer and place as in another layout."""
    units = design["units"]
    if reference["units"] != units:
        raise CheckError(f"the layouts have {units} and {reference['units']} units per um")
    report("die as the reference layout's", " ".join(f"{n / units:.3f}" for n in design["die"]),
           design["die"] == reference["die"])
    report("core as the reference layout's", " ".join(f"{n / units:.3f}" for n in core_box(design)),
           core_box(design) == core_box(reference))
    moved = []
    for name in sorted(set(design["pins"]) | set(reference["pins"])):
        ours, theirs = design["pins"].get(name), reference["pins"].get(name)
        if ours is None or theirs is None:
            moved.append(f"{name}: in one layout only")
        elif ours["use"] in ("POWER", "GROUND"):
            continue
        elif (ours["layer"], ours["place"]) != (theirs["layer"], theirs["place"]):
            moved.append(f"{name}: {ours['layer']} {ours['place']} against {theirs['layer']} {theirs['place']}")
    report("pins as the reference layout's",
           f"{len(moved)} of {len(reference['pins'])} differ", not moved, moved)


def macro_boxes(design, macros):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        if not component["master"].startswith("fakeram"):
            continue
        if component["place"] is None:
            raise CheckError(f"macro {name} is not placed")
        w, h = macros[component["master"]]["size"]
        x, y, orientation = component["place"]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (x / units, y / units, x / units + w, y / units + h, orientation)
    if not boxes:
        raise CheckError("the DEF holds no macros")
    return boxes


def check_macros(design, settings, macros, report):
    units = design["units"]
    halo = float(settings["macro_halo"])
    boxes = macro_boxes(design, macros)
    cx0, cy0, cx1, cy1 = [value / units for value in core_box(design)]
    cy1 += macros["TAPCELL_ASAP7_75t_L"]["size"][1]

    bad_halo = [name for name, component in design["components"].items()
                if name in boxes and (component["halo"] is None or
                                      any(abs(h / units - halo) > HALO_TOLERANCE
                                          for h in component["halo"]))]
    report("macro halos", f"{len(boxes) - len(bad_halo)} of {len(boxes)} with {halo} um",
           not bad_halo, bad_halo)

    # The pins of a macro lie on one side edge. That edge must look into
    # the core, with no other macro in front of it within a channel.
    facing = []
    reach = 2 * halo + 1.0
    for name, (x0, y0, x1, y1, orientation) in boxes.items():
        master = design["components"][name]["master"]
        width = macros[master]["size"][0]
        pin_x = macros[master]["pin_x"]
        left = all(x < width / 2 for x in pin_x)
        right = all(x > width / 2 for x in pin_x)
        if orientation not in ("N", "S", "FN", "FS") or not (left or right):
            facing.append(f"{name} ({orientation})")
            continue
        if orientation in ("FN", "S"):
            left, right = right, left
        if left:
            front = (x0 - reach, y0, x0, y1)
        else:
            front = (x1, y0, x1 + reach, y1)
        inside = front[0] >= cx0 - 1e-6 and front[2] <= cx1 + 1e-6
        blocked = any(other != name and front[0] < ox1 and ox0 < front[2] and
                      front[1] < oy1 and oy0 < front[3]
                      for other, (ox0, oy0, ox1, oy1, _) in boxes.items())
        if not inside or blocked:
            facing.append(f"{name} ({orientation}, pins {'west' if left else 'east'})")
    report("macro pins face the logic", f"{len(boxes) - len(facing)} of {len(boxes)}",
           not facing, facing)


def check_pins(design, settings, report):
    units = design["units"]
    order = read_pin_order(os.path.join(ROOT, settings["pin_file"]))
    signals = {name: pin for name, pin in design["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(order) - set(signals))
    extra = sorted(set(signals) - set(order))
    report("ports against the pin file", f"{len(order)} in the file, {len(signals)} in the layout",
           not missing and not extra, missing + extra)

    south = design["die"][1]
    off_edge = [name for name, pin in signals.items()
                if pin["place"] is None or abs(pin["place"][1] - south) > 0.2 * units]
    report("every port on the south edge", f"{len(signals) - len(off_edge)} of {len(signals)}",
           not off_edge, off_edge)

    placed = sorted((pin["place"][0], name) for name, pin in signals.items() if pin["place"])
    west_to_east = [name for _, name in placed]
    expected = [name for name in order if name in signals]
    wrong = [f"{got} where {want} belongs" for got, want in zip(west_to_east, expected) if got != want]
    report("pin order west to east", f"{len(expected) - len(wrong)} of {len(expected)} in place",
           not wrong, wrong)

    top = TOP_SIGNAL_LAYER
    high = [f"{name} on {pin['layer']}" for name, pin in design["pins"].items()
            if pin["layer"] is None or layer_number(pin["layer"]) > top]
    report("pin layers at or below M7", f"{len(design['pins']) - len(high)} of {len(design['pins'])}",
           not high, high)


def check_layers(settings, routed, report):
    limits = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        limits.append(f"{key} {settings[key]}")
        if layer_number(high) > TOP_SIGNAL_LAYER:
            report("routing layers in the settings", ", ".join(limits), False, [settings[key]])
            return
    report("routing layers in the settings", ", ".join(limits), True)
    if routed is not None:
        high = sorted(layer for layer in routed["routed_layers"]
                      if layer_number(layer) > TOP_SIGNAL_LAYER)
        report("signal wires at or below M7",
               "layers used: " + " ".join(sorted(routed["routed_layers"], key=layer_number)),
               not high, high)


def is_buffer(macros, master):
    """A cell of one input and one output that holds no state: a buffer or
    an inverter of any kind, which repair may put on any net."""
    cell = macros.get(master)
    return (cell is not None and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1
            and not re.match(r"(SDF|DFF|DLL|DHL|ICG|TIE)", master))


def trace_forward(design, macros, net_of, net):
    """Input pins and ports that a net reaches through buffers and
    inverters."""
    reached = []
    pending = [net] if net else []
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            master = design["components"].get(inst, {}).get("master", "")
            if inst != "PIN" and pin in macros.get(master, {}).get("outputs", ()):
                continue
            if is_buffer(macros, master):
                output = next(iter(macros[master]["outputs"]))
                if (inst, output) in net_of:
                    pending.append(net_of[(inst, output)])
            else:
                reached.append((inst, pin))
    return reached


def check_chains(design, settings, macros, report):
    chains = int(settings["scan_chains"])
    flops = {name for name, component in design["components"].items()
             if re.match(r"SDF[HL]x", component["master"])}
    if not flops:
        raise CheckError("the placed DEF holds no scan flops")

    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def forward(net):
        return trace_forward(design, macros, net_of, net)

    # Synchronizer first stages sample core_rst_n
    sequential = {name for name, component in design["components"].items()
                  if re.match(r"(SDF|DFF|DHL|DLL)", component["master"])}
    first_stages = {inst for inst, pin in forward(net_of.get(("PIN", "core_rst_n")))
                    if inst in sequential and pin == "D"}
    if not first_stages:
        raise CheckError("no flop samples core_rst_n")

    lengths = []
    visited = set()
    problems = []
    for chain in range(chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            problems.append(f"scan_in[{chain}] has no net")
            continue
        net = start
        count = 0
        last = None
        while True:
            reached = forward(net)
            nexts = [inst for inst, pin in reached if pin == "SI" and inst in flops]
            ends = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("scan_out")]
            if ends:
                if ends != [f"scan_out[{chain}]"]:
                    problems.append(f"chain {chain} ends at {ends}")
                break
            if len(nexts) != 1:
                problems.append(f"chain {chain} breaks after {count} flops at {last or 'scan_in'}")
                break
            last = nexts[0]
            if last in visited:
                problems.append(f"chain {chain} runs into {last} twice")
                break
            visited.add(last)
            count += 1
            net = net_of.get((last, "QN"))
            if net is None:
                problems.append(f"chain {chain}: {last} has no QN net")
                break
        lengths.append(count)
        if last in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")

    left_out = len(flops - visited)
    if left_out:
        problems.append(f"{left_out} scan flops are in no chain")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report("scan chains", f"{len(lengths)} chains of {min(lengths, default=0)} to "
           f"{max(lengths, default=0)} flops, {len(visited)} of {len(flops)} flops",
           len(lengths) == chains and balanced and not problems, problems)

    enable = {inst for inst, pin in forward(net_of.get(("PIN", "scan_en")))
              if pin == "SE" and inst in flops}
    report("scan enable on every flop", f"{len(enable)} of {len(flops)}", enable == flops,
           sorted(flops - enable)[:5])

    # Full scan: a flop without scan is only allowed as a spare cell, whose
    # name starts with the spare prefix of the settings, or where the
    # settings keep it out of the chains by name. Each such pattern must
    # match a flop.
    plain = sorted(name for name, component in design["components"].items()
                   if re.match(r"(DFF|DHL|DLL)", component["master"]))
    prefix = settings.get("spare_prefix")
    exempt = settings.get("scan_exempt", "").split()
    spares = [name for name in plain if prefix and name.startswith(prefix + "_")]
    kept = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt)]
    strays = [name for name in plain if name not in spares and name not in kept]
    unmatched = [pattern for pattern in exempt
                 if not any(fnmatch.fnmatchcase(name, pattern) for name in plain)]
    report("flops outside the chains", f"{len(plain)}, {len(spares)} of them spare cells and "
           f"{len(kept)} kept out by the settings", not strays and not unmatched,
           strays + [f"no plain flop matches {pattern}" for pattern in unmatched])


def check_spares(design, settings, macros, report):
    """Spare gates are either left whole on their group's tie net or used
    whole by a fix. A used gate has every input off the tie and drives a
    load, and counts as function from then on."""
    prefix = settings["spare_prefix"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    loads = {net: len(connections) - 1 for net, connections in design["nets"].items()}

    used, unused, problems = [], [], []
    for name, component in sorted(design["components"].items()):
        match = re.fullmatch(re.escape(prefix) + r"_(\d+)_\d+", name)
        if not match:
            continue
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF view of {component['master']} for {name}")
        if not master["inputs"]:
            continue
        tie = f"{prefix}_{match.group(1)}_tie"
        nets = pins_of.get(name, {})
        data_inputs = [pin for pin in master["inputs"] if pin != "CLK"]
        on_tie = [pin for pin in data_inputs if nets.get(pin) == tie]
        if len(on_tie) == len(data_inputs):
            unused.append(name)
            continue
        outputs = [nets.get(pin) for pin in master["outputs"]]
        if on_tie or any(nets.get(pin) is None for pin in data_inputs):
            problems.append(f"{name} ({component['master']}) has inputs {', '.join(on_tie)} on its tie"
                            f" or unconnected, and others in use")
        elif not any(net and loads.get(net, 0) > 0 for net in outputs):
            problems.append(f"{name} ({component['master']}) is connected but drives no load")
        used.append(f"{name} {component['master']}")

    function = sum(1 for name, component in design["components"].items()
                   if not re.fullmatch(re.escape(prefix) + r"_\d+_\d+", name)
                   and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP"))
                   and component["master"] not in settings.get("macro_masters", "").split())
    report("spare cells", f"{len(used)} used by a fix and counted as function "
           f"({function + len(used)} function cells), {len(unused)} unused on their ties",
           not problems, problems + used)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin and scan targets of the layout.")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--floorplan", default=os.path.join(BUILD, "2_2_scan_swap.def"),
                        help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--placed", default=os.path.join(BUILD, "3_3_place.def"))
    parser.add_argument("--routed", default=os.path.join(BUILD, "6_final.def"))
    parser.add_argument("--no-routed", action="store_true",
                        help="check the routing layers in the settings only")
    parser.add_argument("--outline-of",
                        help="DEF of another layout whose die, core and pins this one must keep; "
                             "the starting utilization is then reported only")
    parser.add_argument("--grade-settings", default=os.path.join(ROOT, "flow", "settings_compact.tcl"),
                        help="a grade's or derivative's settings file, read over the block's")
    arguments = parser.parse_args()

    results = []

    def report(name, detail, passed, items=()):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        for item in list(items)[:10]:
            print(f"        {item}")
        if len(items) > 10:
            print(f"        and {len(items) - 10} more")

    try:
        settings = read_settings(arguments.settings)
        if arguments.grade_settings:
            settings.update(read_settings(arguments.grade_settings, required=()))
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL", "R")]
        lefs += [os.path.join(platform, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_128x64")]
        macros = read_lef_macros(lefs)

        floorplan = read_def(arguments.floorplan)
        check_outline(floorplan, settings, macros, report, judge_utilization=not arguments.outline_of)

        placed = read_def(arguments.placed)
        if arguments.outline_of:
            check_same_outline(placed, read_def(arguments.outline_of), report)
        check_macros(placed, settings, macros, report)
        check_pins(placed, settings, report)
        check_chains(placed, settings, macros, report)

        routed = None
        if arguments.no_routed:
            print("NOTE  routed layout not read (--no-routed): routing layers checked in the settings only")
        else:
            routed = read_def(arguments.routed)
        check_layers(settings, routed, report)
        if routed is not None and settings.get("spare_prefix"):
            check_spares(routed, settings, macros, report)
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
