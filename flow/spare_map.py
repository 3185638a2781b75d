#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Functional fix mapped onto spare gates
# ============================================================================

"""Find the registers whose next state changes between the release's
synthesis and the patched one, and rebuild each changed input from spare
gates of the routed layout.

The changed inputs come from the cone comparison of eco_netlist.py, with
more random patterns, since a wrap condition may need a dozen bits to line
up. Each changed input is then tabulated exhaustively over its register
outputs and ports, with the nets that the layout already has beside it:
the patched cone's existing inputs, the pin's present net and the
register's own output. The new function must be a function of those nets.
Only the combinations of their values that occur are kept, and a circuit
of the fewest spare gates that gives the new value on every one of them is
found by a SAT solver. The nearest group with the gates free takes it."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as cones  # noqa: E402

MAX_SUPPORT = 24
MAX_GATES   = 7


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def leaf_key(netlist, functions, net):
    """The register output, port or constant that a net stands for where
    its cone ends, or None for a gate output."""
    if net.startswith("<const"):
        return net
    driver = netlist.drivers.get(net)
    if driver is None:
        raise SystemExit(f"net {net} has no driver")
    instance, pin = driver
    if instance == "<port>":
        return f"port:{pin}"
    master = netlist.instances[instance][0]
    if functions.get(master, {}).get(pin) is None:
        return f"pin:{instance}/{pin}"
    return None


def support(netlist, functions, net, found):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, functions, current)
        if key is not None:
            if not key.startswith("<const"):
                found.add(key)
            continue
        instance = netlist.drivers[current][0]
        stack.extend(netlist.inputs[instance].values())


def leaf_patterns(keys):
    """Every assignment of the leaves: bit r of leaf i is bit i of r."""
    rows = 1 << len(keys)
    index = numpy.arange(rows, dtype=numpy.uint64)
    values = {}
    for position, key in enumerate(keys):
        bits = ((index >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)
        values[key] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    return values, rows


def evaluate(netlist, functions, net, leaves, mask, cache):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        key = leaf_key(netlist, functions, current)
        if key is not None:
            if key.startswith("<const"):
                cache[current] = mask if key == "<const1>" else 0
            else:
                cache[current] = leaves[key]
            stack.pop()
            continue
        instance, pin = netlist.drivers[current]
        inputs = netlist.inputs[instance]
        pending = [other for other in inputs.values() if other not in cache]
        if pending:
            stack.extend(pending)
            continue
        master = netlist.instances[instance][0]
        values = {name: cache[other] for name, other in inputs.items()}
        cache[current] = eval(functions[master][pin], {}, {"v": values}) & mask
        stack.pop()
    return cache[net]


def bits_of(value, rows):
    data = value.to_bytes((rows + 7) // 8, "little")
    return numpy.unpackbits(numpy.frombuffer(data, dtype=numpy.uint8), bitorder="little")[:rows]


# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

def truth_table(functions, master, pins):
    """Output of a one-output cell for each input combination, input 0 as
    the lowest bit."""
    code = next(iter(functions[master].values()))
    table = []
    for row in range(1 << len(pins)):
        values = {pin: (row >> position) & 1 for position, pin in enumerate(pins)}
        table.append(eval(code, {}, {"v": values}) & 1)
    return table


def read_groups(def_path, prefix):
    """Spare instances by group, with master and place, from the DEF."""
    pattern = re.compile(rf"^\s*- ({re.escape(prefix)}_(\d+)_(\d+)) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    groups = defaultdict(list)
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.match(line)
            if match:
                name, group, _, master, x, y = match.groups()
                groups[int(group)].append((name, master, int(x) / units, int(y) / units))
            if line.startswith("END COMPONENTS"):
                break
    return groups


def place_of(def_path, names):
    wanted = set(names)
    found = {}
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
            if line.startswith("END COMPONENTS"):
                break
    missing = wanted - set(found)
    if missing:
        raise SystemExit(f"not placed in the DEF: {', '.join(sorted(missing)[:5])}")
    return found


def held_wiring(def_path, nets, held_layers):
    """Nets of the list whose wires or vias lie on a held layer. A via is
    held by its cut, VIAab by Va."""
    wanted = set(nets)
    found = set()
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if current not in wanted:
                continue
            for layer, rest in re.findall(r"(?:ROUTED|NEW) (\w+) ([^N;]*)", line):
                via = re.search(r"\bVIA(\d)(\d)", rest)
                if via:
                    if f"V{via.group(1)}" in held_layers:
                        found.add(current)
                elif "(" in rest and rest.count("(") >= 2 and layer in held_layers:
                    found.add(current)
    return found


# ----------------------------------------------------------------------------
# Exact synthesis
# ----------------------------------------------------------------------------

def smt_function(table, inputs):
    """A cell's truth table as a sum of minterms over SMT terms."""
    terms = []
    for row, value in enumerate(table):
        if not value:
            continue
        literals = [term if (row >> position) & 1 else f"(not {term})" for position, term in enumerate(inputs)]
        terms.append(f"(and {' '.join(literals)})" if len(literals) > 1 else literals[0])
    if not terms:
        return "false"
    return f"(or {' '.join(terms)})" if len(terms) > 1 else terms[0]


def exact_synthesis(rows, targets, sources, types, gates, solver, timeout):
    """A circuit of exactly `gates` spare gates whose last output equals
    targets[row] on every row. rows[row][j] is source j's value. types is
    a list of (name, pins, table, available). Returns the gates as
    (type, [source index]) with sources numbered after the given ones, or
    None when there is none."""
    width = max(len(pins) for _, pins, _, _ in types)
    lines = ["(set-option :produce-models true)"]
    for gate in range(gates):
        lines.append(f"(declare-const t{gate} Int)")
        lines.append(f"(assert (and (>= t{gate} 0) (< t{gate} {len(types)})))")
        for slot in range(width):
            lines.append(f"(declare-const s{gate}_{slot} Int)")
            lines.append(f"(assert (and (>= s{gate}_{slot} 0) (< s{gate}_{slot} {len(sources) + gate})))")

    for kind, (_, _, _, available) in enumerate(types):
        uses = " ".join(f"(ite (= t{gate} {kind}) 1 0)" for gate in range(gates))
        lines.append(f"(assert (<= (+ 0 {uses}) {available}))")

    # Each gate reads distinct sources, and an input that a type does not
    # have is held at 0, so that one solution is not found many times.
    for gate in range(gates):
        for kind, (_, pins, _, _) in enumerate(types):
            for slot in range(len(pins), width):
                lines.append(f"(assert (=> (= t{gate} {kind}) (= s{gate}_{slot} 0)))")
            for first in range(len(pins)):
                for second in range(first + 1, len(pins)):
                    lines.append(f"(assert (=> (= t{gate} {kind}) (distinct s{gate}_{first} s{gate}_{second})))")

    for row, values in enumerate(rows):
        for gate in range(gates):
            lines.append(f"(declare-const x{gate}_{row} Bool)")
            inputs = []
            for slot in range(width):
                choices = [("true" if value else "false") for value in values] + \
                          [f"x{earlier}_{row}" for earlier in range(gate)]
                term = choices[-1]
                for index in reversed(range(len(choices) - 1)):
                    term = f"(ite (= s{gate}_{slot} {index}) {choices[index]} {term})"
                inputs.append(term)
            value = "false"
            for kind in reversed(range(len(types))):
                _, pins, table, _ = types[kind]
                value = f"(ite (= t{gate} {kind}) {smt_function(table, inputs[:len(pins)])} {value})"
            lines.append(f"(assert (= x{gate}_{row} {value}))")
        lines.append(f"(assert (= x{gates - 1}_{row} {'true' if targets[row] else 'false'}))")

    # Fewest gate inputs among the circuits of this size, since every input
    # is a wire to route
    arity = " ".join(f"(ite (= t{gate} {kind}) {len(pins)} 0)"
                     for gate in range(gates) for kind, (_, pins, _, _) in enumerate(types))
    lines.append(f"(minimize (+ 0 {arity}))")

    names = [f"t{gate}" for gate in range(gates)] + \
            [f"s{gate}_{slot}" for gate in range(gates) for slot in range(width)]
    lines.append("(check-sat)")
    lines.append(f"(get-value ({' '.join(names)}))")
    result = subprocess.run([solver, "-smt2", "-in", f"-T:{timeout}"], input="\n".join(lines),
                            capture_output=True, text=True)
    answer = result.stdout.split("\n", 1)
    verdict = answer[0].strip()
    if verdict == "unsat":
        return None
    if verdict != "sat":
        raise SystemExit(f"the solver gave no answer for {gates} gates: {result.stdout[:200]} {result.stderr[:200]}")
    values = dict(re.findall(r"\((\w+) (\d+)\)", answer[1]))
    circuit = []
    for gate in range(gates):
        kind = int(values[f"t{gate}"])
        count = len(types[kind][1])
        circuit.append((kind, [int(values[f"s{gate}_{slot}"]) for slot in range(count)]))
    return circuit


def simulate(circuit, rows, types):
    outputs = []
    for values in rows:
        signals = list(values)
        for kind, picks in circuit:
            row = sum(signals[pick] << position for position, pick in enumerate(picks))
            signals.append(types[kind][2][row])
        outputs.append(signals[-1])
    return outputs


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map a functional fix onto spare gates.")
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="release final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="release final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--net-prefix", required=True)
    parser.add_argument("--held-layers", default="M1,M5,M6,M7,V4,V5,V6",
                        help="layers whose wires the fix must keep")
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True, help="fix, as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []

    def say(text=""):
        report.append(text)
        print(text)

    cones.PATTERNS = args.patterns
    cones.MASK = (1 << args.patterns) - 1
    lef_pins = cones.read_lef_pins(args.lef)
    functions = cones.read_functions(args.liberty)
    release = cones.Netlist(args.release, lef_pins)
    patched = cones.Netlist(args.patched, lef_pins)
    layout = cones.Netlist(args.layout, lef_pins)
    release_values = cones.signatures(release, functions)
    patched_values = cones.signatures(patched, functions)
    say(f"release netlist   {args.release}: {len(release.instances)} instances")
    say(f"patched netlist   {args.patched}: {len(patched.instances)} instances")
    say(f"layout netlist    {args.layout}: {len(layout.instances)} instances")
    say(f"random patterns   {args.patterns}")

    # ------------------------------------------------------------------------
    # Changed register inputs
    # ------------------------------------------------------------------------

    changed = []
    for name, (master, pins) in sorted(patched.instances.items()):
        outputs = [pin for pin in pins if cones.direction(lef_pins, master, pin) == "OUTPUT"]
        has_function = all(not cones.is_leaf_driver(patched, functions, (name, pin)) for pin in outputs)
        if has_function and not cones.is_register(master):
            continue
        if name not in release.instances:
            raise SystemExit(f"new register, clock gate or macro {name}: a fix with new state needs a spare flop, "
                             "which is outside the scan chains")
        old_pins = release.instances[name][1]
        for pin, net in pins.items():
            if cones.direction(lef_pins, master, pin) != "INPUT":
                continue
            if patched_values.get(net) != release_values.get(old_pins.get(pin)):
                if not cones.is_register(master):
                    raise SystemExit(f"input {pin} of clock gate or macro {name} changes: not supported")
                changed.append((name, pin))
    for port, way in patched.ports.items():
        if way == "output" and patched_values.get(port) != release_values.get(port):
            raise SystemExit(f"output port {port} changes its cone: not supported")
    say(f"changed register inputs  {len(changed)}")
    for name, pin in changed:
        say(f"  {name}/{pin}")
    if not changed:
        raise SystemExit("no register input changes, so there is nothing to map")

    release_by_value = defaultdict(list)
    for net, value in release_values.items():
        if net in release.drivers:
            release_by_value[value].append(net)

    def layout_net(net):
        """The layout's net of a release net, through the same pin of the
        same instance, or None."""
        instance, pin = release.drivers[net]
        if instance == "<port>":
            return pin
        if instance not in layout.instances:
            return None
        master = release.instances[instance][0]
        layout_master = layout.instances[instance][0]
        if cones.is_register(master) != cones.is_register(layout_master):
            return None
        if not cones.is_register(master) and cones.base_name(master) != cones.base_name(layout_master):
            return None
        return layout.instances[instance][1].get(pin)

    groups = read_groups(args.def_path, args.spare_prefix)
    used_groups = set()
    fix_nets = []
    connections = []
    counter = [0]

    for register, pin in changed:
        say()
        say(f"register input {register}/{pin}")
        target = patched.instances[register][1][pin]

        # Existing nets at the edge of the patched cone
        candidates = {}
        stack = [target]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("<const"):
                continue
            seen.add(net)
            found = None
            for existing in release_by_value.get(patched_values[net], []):
                found = layout_net(existing)
                if found is not None:
                    break
            if found is not None and net != target:
                candidates[found] = "patched cone"
                continue
            if found is not None:
                candidates[found] = "patched cone"
            driver = patched.drivers.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            if cones.is_leaf_driver(patched, functions, driver):
                continue
            stack.extend(patched.inputs[driver[0]].values())
        present = layout.instances[register][1][pin]
        candidates.setdefault(present, "present net on the pin")
        for other, net in layout.instances[register][1].items():
            if cones.direction(lef_pins, layout.instances[register][0], other) == "OUTPUT" and net:
                candidates.setdefault(net, "register output")

        # Exhaustive tables over the register outputs and ports
        leaves = set()
        support(patched, functions, target, leaves)
        for net in candidates:
            support(layout, functions, net, leaves)
        keys = sorted(leaves)
        if len(keys) > MAX_SUPPORT:
            raise SystemExit(f"{len(keys)} leaves in the cones, more than {MAX_SUPPORT} for an exhaustive table")
        values, rows = leaf_patterns(keys)
        mask = (1 << rows) - 1
        target_bits = bits_of(evaluate(patched, functions, target, values, mask, {}), rows)
        layout_cache = {}
        tables = {}
        for net in candidates:
            tables[net] = bits_of(evaluate(layout, functions, net, values, mask, layout_cache), rows)
        say(f"  leaves           {len(keys)} register outputs and ports, {rows} rows")

        # One source per distinct function, constants left out
        sources = []
        for net in sorted(candidates, key=lambda name: (candidates[name], name)):
            bits = tables[net]
            if bits.all() or not bits.any():
                continue
            if any(numpy.array_equal(bits, tables[other]) for other in sources):
                continue
            sources.append(net)
        if len(sources) > 16:
            raise SystemExit(f"{len(sources)} existing nets, too many to search")
        code = numpy.zeros(rows, dtype=numpy.uint32)
        for position, net in enumerate(sources):
            code |= tables[net].astype(numpy.uint32) << numpy.uint32(position)
        pairs = numpy.unique(code.astype(numpy.uint64) * 2 + target_bits)
        combinations = pairs // 2
        if len(numpy.unique(combinations)) != len(combinations):
            raise SystemExit("the new function is not a function of the existing nets beside it")
        care_rows = [[(int(combination) >> position) & 1 for position in range(len(sources))]
                     for combination in combinations]
        care_targets = [int(pair) & 1 for pair in pairs]
        say(f"  existing nets    {len(sources)}, {len(care_rows)} of {1 << len(sources)} combinations occur")
        for position, net in enumerate(sources):
            say(f"    s{position:<3d} {net:24s} {candidates[net]}")

        # The group's gate types
        reference = groups[min(groups)]
        kinds = defaultdict(list)
        for name, master, _, _ in reference:
            if master in functions and len(functions[master]) == 1:
                pins = sorted(p for p, way in lef_pins[master].items() if way == "INPUT")
                if len(pins) >= 1 and not cones.BUFFER.match(cones.base_name(master)):
                    kinds[master].append(name)
        types = []
        for master, names in sorted(kinds.items()):
            pins = sorted(p for p, way in lef_pins[master].items() if way == "INPUT")
            types.append((master, pins, truth_table(functions, master, pins), len(names)))
        # A net that the fix reads gets a new load and is routed again. A
        # net with wires on a held layer can only be read where no circuit
        # does without it.
        held = held_wiring(args.def_path, sources, set(args.held_layers.split(",")))
        if present in held:
            raise SystemExit(f"net {present} on the changed pin has wires on held layers")
        for net in sorted(held):
            say(f"    {net} has wires on held layers, and is read only if nothing else serves")
        circuit = None
        for allowed in ([position for position, net in enumerate(sources) if net not in held],
                        list(range(len(sources)))):
            rows_allowed = [[row[position] for position in allowed] for row in care_rows]
            table = {}
            consistent = True
            for row, value in zip(rows_allowed, care_targets):
                if table.setdefault(tuple(row), value) != value:
                    consistent = False
            if not consistent:
                say(f"  the new function needs a net with held wires")
                continue
            keys_allowed = sorted(table)
            for gates in range(1, MAX_GATES + 1):
                circuit = exact_synthesis([list(key) for key in keys_allowed], [table[key] for key in keys_allowed],
                                          [sources[position] for position in allowed], types, gates,
                                          args.solver, args.timeout)
                say(f"  {gates} spare gates     {'found' if circuit else 'none'}"
                    f" from {len(allowed)} nets")
                if circuit:
                    break
            if circuit:
                sources = [sources[position] for position in allowed]
                care_rows = [list(key) for key in keys_allowed]
                care_targets = [table[key] for key in keys_allowed]
                break
        if circuit is None:
            raise SystemExit(f"no circuit of up to {MAX_GATES} gates of one spare group")
        if simulate(circuit, care_rows, types) != care_targets:
            raise SystemExit("the solver's circuit does not give the new function")

        # The nearest free group to the register and the drivers it reads
        ends = [register]
        used = {pick for _, picks in circuit for pick in picks if pick < len(sources)}
        for net in [sources[pick] for pick in sorted(used)]:
            driver = layout.drivers.get(net)
            if driver and driver[0] != "<port>":
                ends.append(driver[0])
        places = place_of(args.def_path, ends)

        def free(group):
            for name, master, _, _ in groups[group]:
                instance = layout.instances.get(name)
                if instance is None:
                    return False
                tie = f"{args.spare_prefix}_{group}_tie"
                for other, net in instance[1].items():
                    if cones.direction(lef_pins, master, other) == "INPUT" and other != "CLK" and net != tie:
                        return False
            return True

        def distance(group):
            x = sum(item[2] for item in groups[group]) / len(groups[group])
            y = sum(item[3] for item in groups[group]) / len(groups[group])
            return sum(abs(x - px) + abs(y - py) for px, py in places.values()), x, y

        choices = sorted((distance(group), group) for group in groups if group not in used_groups and free(group))
        if not choices:
            raise SystemExit("no free spare group")
        (_, group_x, group_y), group = choices[0]
        used_groups.add(group)
        say(f"  group            {args.spare_prefix}_{group} at ({group_x:.2f}, {group_y:.2f}) um")
        for name, (px, py) in places.items():
            say(f"    {name:36s} ({px:7.2f}, {py:7.2f}) um, {abs(px - group_x) + abs(py - group_y):6.2f} um away")

        # Gates onto instances, nets named
        free_names = {master: [name for name, m, _, _ in sorted(groups[group]) if m == master]
                      for master, _, _, _ in types}
        signal = list(sources)
        for index, (kind, picks) in enumerate(circuit):
            master, pins, _, _ = types[kind]
            instance = free_names[master].pop(0)
            counter[0] += 1
            output = f"{args.net_prefix}_{counter[0]}"
            fix_nets.append(output)
            say(f"  {instance:16s} {cones.base_name(master):8s} "
                + " ".join(f"{p}={signal[pick]}" for p, pick in zip(pins, picks)) + f" -> {output}")
            for p, pick in zip(pins, picks):
                connections.append((instance, p, signal[pick]))
            output_pin = next(p for p, way in lef_pins[master].items() if way == "OUTPUT")
            connections.append((instance, output_pin, output))
            signal.append(output)
        connections.append((register, pin, signal[-1]))
        say(f"  {register}/{pin} -> {signal[-1]}, from {present}")

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/spare_map.py from the release's and the patched synthesis\n")
        handle.write("set fix_nets {" + " ".join(f"{{{net}}}" for net in fix_nets) + "}\n")
        handle.write("set fix_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    sys.exit(main())
