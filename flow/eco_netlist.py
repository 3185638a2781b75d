#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Functional patch between two synthesized netlists
# ============================================================================

"""Compare the release's synthesized netlist with the patched one and write
the logic that the layout must take over.

Every net gets a hash of its whole fan-in cone, with register outputs (by
register name), ports, macro outputs and constants as leaves. Cell sizes
and threshold flavours are left out of the hash, and buffers pass their
input's hash, so that only a change of function or structure counts. A
register of the patched netlist is changed when it is new or when the hash
on one of its inputs differs from the release's. The logic to copy is the
part of the changed registers' cones whose hash the release lacks. Every
other input of that logic is an existing net, named by the driver that the
routed layout still holds."""

import argparse
import hashlib
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

CELL_SUFFIX = re.compile(r"x[0-9p]+[A-Z]*_ASAP7_75t_(L|SL|R)$")
REGISTER    = re.compile(r"^(DFF|SDF)")
BUFFER      = re.compile(r"^(BUF|HB\d)$")

# Input pins that may be exchanged without changing the function, by base
# cell name. Cells not listed keep their pins apart.
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ)$")


def base_name(master):
    match = CELL_SUFFIX.search(master)
    return master[:match.start()] if match else master


def direction(lef_pins, master, pin):
    pins = lef_pins[master]
    if pin in pins:
        return pins[pin]
    return pins.get(pin.split("[")[0])


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files, by master."""
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-F]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|\S")


class Netlist:
    """A flat structural Verilog netlist, one level, as synthesis writes it."""

    def __init__(self, path, lef_pins):
        self.instances = {}            # name -> (master, {pin: net})
        self.ports = {}                # bit name -> direction
        self.drivers = {}              # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.inputs = {}               # name -> {input pin: net}
        self.parse(path, lef_pins)

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def parse(self, path, lef_pins):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        widths = {}
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "wire"):
                low, high = 0, 0
                names = tokens[1:]
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = self.clean(name)
                    widths[name] = (min(low, high), max(low, high), names and tokens[1] == "[")
                    if keyword != "wire":
                        if tokens[1] == "[":
                            for bit in range(min(low, high), max(low, high) + 1):
                                self.ports[f"{name}[{bit}]"] = keyword
                        else:
                            self.ports[name] = keyword
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not expected: {statement.strip()[:80]}")
            self.instance(tokens, widths, lef_pins, path)

        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))

    def instance(self, tokens, widths, lef_pins, path):
        master = tokens[0]
        name = self.clean(tokens[1])
        if master not in lef_pins:
            raise SystemExit(f"{path}: no LEF view for {master} ({name})")
        position = 3
        pins = {}
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expression(tokens[start:end], widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            position = end + 1
        self.instances[name] = (master, pins)
        self.inputs[name] = {pin: net for pin, net in pins.items()
                             if net is not None and direction(lef_pins, master, pin) == "INPUT"}
        for pin, net in pins.items():
            way = direction(lef_pins, master, pin)
            if way is None:
                raise SystemExit(f"{path}: {master} has no pin {pin}")
            if net is None:
                continue
            if way == "OUTPUT":
                if net in self.drivers:
                    raise SystemExit(f"{path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def expression(self, tokens, widths):
        """Bits of a connection, most significant first."""
        if not tokens:
            return [None]
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits += self.expression(part, widths)
                    part = []
                else:
                    part.append(token)
            bits += self.expression(part, widths)
            return bits
        if re.match(r"\d+'", tokens[0]):
            size, value = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)", tokens[0]).group(1, 3)
            base = 2 if "'b" in tokens[0] else 16
            number = int(value, base)
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(size)))]
        name = self.clean(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if name in widths and widths[name][2]:
            low, high, _ = widths[name]
            return [f"{name}[{bit}]" for bit in reversed(range(low, high + 1))]
        return [name]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

PATTERNS = 4096
MASK     = (1 << PATTERNS) - 1


def read_functions(paths):
    """Output functions of every combinational cell, as Python expressions."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?Q", text):
                        continue
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


def is_register(master):
    return bool(REGISTER.match(master))


def signatures(netlist, functions):
    """Simulated value of every net under the same random leaf values in
    both netlists. Registers, clock gates, macros and ports are leaves."""
    values = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("<const"):
                values[current] = MASK if current == "<const1>" else 0
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = leaf_value(f"undriven:{current}")
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>":
                values[current] = leaf_value(f"port:{pin}")
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            function = functions.get(master, {}).get(pin)
            if function is None:
                values[current] = leaf_value(f"leaf:{instance}:{pin}")
                stack.pop()
                continue
            inputs = netlist.inputs[instance]
            pending = [other for other in inputs.values() if other not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {name: values[other] for name, other in inputs.items()}
            values[current] = eval(function, {}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]

    for net in list(netlist.drivers) + list(netlist.loads):
        visit(net)
    return values


def is_leaf_driver(netlist, functions, driver):
    instance, pin = driver
    if instance == "<port>":
        return True
    master = netlist.instances[instance][0]
    return functions.get(master, {}).get(pin) is None


# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------

def tcl_value(value):
    """A Tcl dict or list literal, every word in braces."""
    if isinstance(value, dict):
        words = []
        for key, item in value.items():
            words += [tcl_value(key), tcl_value(item)]
        return "{" + " ".join(words) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the functional patch between two netlists.")
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="release final netlist, as the layout holds it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="patch, as a Tcl dict")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    release = Netlist(args.release, lef_pins)
    patched = Netlist(args.patched, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    release_values = signatures(release, functions)
    patched_values = signatures(patched, functions)

    # Release nets by value, leaves and gates ahead of buffers
    release_by_value = defaultdict(list)
    for net, value in release_values.items():
        driver = release.drivers.get(net)
        if driver is None:
            continue
        buffered = (not is_leaf_driver(release, functions, driver)
                    and BUFFER.match(base_name(release.instances[driver[0]][0])) is not None)
        release_by_value[value].append((buffered, net))
    for candidates in release_by_value.values():
        candidates.sort()

    # Changed and new registers
    changed = []
    new_registers = []
    for name, (master, pins) in sorted(patched.instances.items()):
        if not is_register(master):
            if name in release.instances and any(
                    not is_leaf_driver(patched, functions, (name, pin)) for pin in pins
                    if direction(lef_pins, master, pin) == "OUTPUT"):
                continue
            if name not in release.instances and not is_register(master):
                if all(not is_leaf_driver(patched, functions, (name, pin)) for pin in pins
                       if direction(lef_pins, master, pin) == "OUTPUT"):
                    continue
                raise SystemExit(f"new clock gate or macro {name}: not supported")
            old_pins = release.instances[name][1]
            for pin, net in pins.items():
                if direction(lef_pins, master, pin) == "INPUT" and \
                        patched_values.get(net) != release_values.get(old_pins.get(pin)):
                    raise SystemExit(f"input {pin} of clock gate or macro {name} changes: not supported")
            continue
        if name not in release.instances:
            new_registers.append(name)
            continue
        old_pins = release.instances[name][1]
        for pin, net in pins.items():
            if direction(lef_pins, master, pin) != "INPUT":
                continue
            if patched_values.get(net) != release_values.get(old_pins.get(pin)):
                changed.append((name, pin))

    # Outputs whose cone changed
    changed_ports = []
    for port, way in patched.ports.items():
        if way == "output" and patched_values.get(port) != release_values.get(port):
            changed_ports.append(port)
    if changed_ports:
        raise SystemExit(f"output ports change their cones ({', '.join(changed_ports[:5])}): not supported")

    # An existing net, as the layout names it: the net on the same pin of
    # the same instance, which resizing and buffering keep.
    def layout_reference(net):
        driver = release.drivers[net]
        instance, pin = driver
        if instance == "<port>":
            return {"kind": "port", "port": pin}
        master = release.instances[instance][0]
        if instance not in layout.instances:
            return None
        layout_master = layout.instances[instance][0]
        if is_register(master):
            if not is_register(layout_master) or pin != "QN":
                return None
        elif base_name(layout_master) != base_name(master):
            return None
        return {"kind": "pin", "instance": instance, "pin": pin}

    # Walk back from the changed inputs and the new registers
    copied = {}        # patched instance -> new name
    nets = {}          # patched net -> reference
    order = []
    counter = [0]

    def reference(net):
        if net in nets:
            return nets[net]
        if net.startswith("<const"):
            nets[net] = {"kind": "constant", "value": int(net[6])}
            return nets[net]
        value = patched_values[net]
        for _, existing in release_by_value.get(value, []):
            found = layout_reference(existing)
            if found is not None:
                nets[net] = found
                return found
        if value in (0, MASK):
            nets[net] = {"kind": "constant", "value": int(value == MASK)}
            return nets[net]
        driver = patched.drivers.get(net)
        if driver is None:
            raise SystemExit(f"patched net {net} has no driver")
        instance, pin = driver
        if instance == "<port>":
            nets[net] = {"kind": "port", "port": pin}
            return nets[net]
        counter[0] += 1
        nets[net] = {"kind": "new", "net": f"{args.prefix}_net_{counter[0]}"}
        if instance not in copied:
            master, pins = patched.instances[instance]
            if is_register(master):
                copied[instance] = instance
            else:
                copied[instance] = f"{args.prefix}_cell_{len(copied) + 1}"
            order.append(instance)
            for other_pin, other_net in pins.items():
                if other_net is None or direction(lef_pins, master, other_pin) != "INPUT":
                    continue
                reference(other_net)
        return nets[net]

    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if net is not None and direction(lef_pins, master, pin) != "INPUT":
                reference(net)
    for name, pin in changed:
        reference(patched.instances[name][1][pin])

    # Cells in creation order, with every pin's reference. Output nets
    # with no load in the patch stay unconnected.
    cells = []
    for instance in order:
        master, pins = patched.instances[instance]
        connections = {}
        for pin, net in pins.items():
            if net is None:
                continue
            if direction(lef_pins, master, pin) == "INPUT":
                connections[pin] = nets[net]
            elif net in nets:
                connections[pin] = nets[net]
        entry = {"name": copied[instance], "master": master, "pins": connections}
        if is_register(master):
            clock = pins.get("CLK")
            entry["clock_gate"] = patched.drivers[clock][0] if clock in patched.drivers else None
        cells.append(entry)

    reconnect = [{"instance": name, "pin": pin, "net": nets[patched.instances[name][1][pin]]}
                 for name, pin in changed]

    # A new register can feed only copied cells and changed registers. A
    # copied gate may have other loads in the patched netlist, which the
    # layout serves from its existing nets.
    for instance in new_registers:
        master, pins = patched.instances[instance]
        for pin, net in pins.items():
            if net is None or direction(lef_pins, master, pin) == "INPUT":
                continue
            for load, load_pin in patched.loads.get(net, []):
                if load == "<port>":
                    raise SystemExit(f"new net {net} reaches port {load_pin}")
                if load not in copied and (load, load_pin) not in changed:
                    raise SystemExit(f"new net {net} reaches {load}/{load_pin}, which the patch does not cover")

    patch = {
        "release": args.release,
        "patched": args.patched,
        "changed_registers": [f"{name}/{pin}" for name, pin in changed],
        "new_registers": new_registers,
        "cells": cells,
        "reconnect": reconnect,
    }
    with open(args.out, "w") as handle:
        handle.write("# generated by flow/eco_netlist.py from the two synthesized netlists\n")
        handle.write(f"set patch {tcl_value(patch)}\n")

    counts = defaultdict(int)
    for cell in cells:
        counts[base_name(cell["master"])] += 1
    with open(args.report, "w") as handle:
        handle.write(f"release netlist  {args.release}: {len(release.instances)} instances\n")
        handle.write(f"patched netlist  {args.patched}: {len(patched.instances)} instances\n")
        handle.write(f"changed register inputs  {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"new registers  {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name}\n")
        handle.write(f"cells to add  {len(cells)}\n")
        for base, count in sorted(counts.items()):
            handle.write(f"  {base:12s} {count}\n")
        existing = sorted({json.dumps(ref, sort_keys=True) for ref in nets.values() if ref["kind"] != "new"})
        handle.write(f"existing nets used  {len(existing)}\n")
        for ref in existing:
            handle.write(f"  {ref}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
