#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py
# Scan shift simulation through every chain of the netlist
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import cell_models  # noqa: E402

CHAINS = 16
BUILD_THREADS = 3
BUILD_SECONDS = 900
RUN_SECONDS = 300
SEED = 7

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")

TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_type = '0;
  logic [127:0] cmd_data = '0;
  wire          cmd_ready;
  logic         vtx_ready = 1'b0;
  wire          vtx_valid;
  wire  [191:0] vtx_data;
  wire  [7:0]   vtx_tag;

  logic [15:0] pattern [CYCLES];

  bullfinch dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(cmd_valid), .cmd_type(cmd_type), .cmd_data(cmd_data), .cmd_ready(cmd_ready),
    .vtx_ready(vtx_ready), .vtx_valid(vtx_valid), .vtx_data(vtx_data), .vtx_tag(vtx_tag)
  );

  always #5 core_clk = ~core_clk;

  // Sample before driving, half a period from each rising edge
  initial begin
    $readmemh("{pattern}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      $display("SHIFT %0d %04h %04h", cycle, pattern[cycle], scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""

MACRO_STUBS = """\
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
  assign rd_out = '0;
endmodule

module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in,
                        input [63:0] wd_in, input clk, input ce_in);
  assign rd_out = '0;
endmodule
"""


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """Cells of a flat netlist: name to (master, {pin: net})."""
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s+bullfinch\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path}: no module bullfinch")

    cells = {}
    aliases = []
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire", "inout"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise CheckError(f"{path}: cannot read '{statement[:60]}'")
            aliases.append((net_name(match.group(2)), net_name(match.group(1))))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read '{statement[:60]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            if net.strip() and not net.strip().startswith("{"):
                pins[pin] = net_name(net)
        cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells, aliases


def trace_chains(cells, aliases):
    """Flops of each chain in order, from scan_in[k] to scan_out[k], and
    the number of inverters between them."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))
    alias_of = {}
    for source, target in aliases:
        alias_of.setdefault(source, []).append(target)

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inversions))
            for target in alias_of.get(current, []):
                pending.append((target, inversions))
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inversions))
                elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + bool(INVERTER.match(master))))
        return found

    chains = []
    problems = []
    visited = set()
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            found = reach(net)
            ends = [item for item in found if item[0] == "port"]
            nexts = [item for item in found if item[0] == "flop"]
            if ends:
                if [item[1] for item in ends] != [f"scan_out[{chain}]"] or nexts:
                    problems.append(f"chain {chain} ends at {[item[1] for item in ends]} "
                                    f"with {len(nexts)} flops also reached")
                inversions += ends[0][2]
                break
            if len(nexts) != 1:
                problems.append(f"chain {chain} reaches {len(nexts)} scan inputs after "
                                f"{len(flops)} flops")
                break
            _, flop, hop_inversions = nexts[0]
            if flop in visited:
                problems.append(f"chain {chain} runs into {flop} a second time")
                break
            visited.add(flop)
            flops.append(flop)
            inversions += hop_inversions
            net = cells[flop][1].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {flop} has no QN net")
                break
        chains.append((flops, inversions))

    all_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    left_out = sorted(all_flops - visited)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")
    return chains, len(all_flops), problems


# ============================================================================
# Simulation
# ============================================================================

def run(command, log, seconds):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {seconds} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def simulate(netlist, work, cycles):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    os.makedirs(work, exist_ok=True)

    generator = random.Random(SEED)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.hex")
    with open(pattern_file, "w") as handle:
        handle.write("\n".join(f"{word:04x}" for word in pattern) + "\n")

    models = os.path.join(work, "cells.v")
    cell_models.write_models(cell_models.cell_types(netlist), models)
    stubs = os.path.join(work, "macros.v")
    with open(stubs, "w") as handle:
        handle.write(MACRO_STUBS)
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(TESTBENCH.format(cycles=cycles, pattern=os.path.abspath(pattern_file)))

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
         "-j", str(BUILD_THREADS), "--Mdir", objects, "-o", "scan_shift_tb",
         bench, models, stubs, os.path.abspath(netlist)],
        os.path.join(work, "build.log"), BUILD_SECONDS)

    log = os.path.join(work, "run.log")
    run([os.path.join(objects, "scan_shift_tb")], log, RUN_SECONDS)
    outputs = {}
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["SHIFT", "DONE"]:
                done = True
            elif words[:1] == ["SHIFT"]:
                if len(words) != 4 or not re.fullmatch(r"[0-9a-fA-F]{4}", words[3]):
                    raise CheckError(f"unknown value on scan_out: {line.strip()}")
                outputs[int(words[1])] = int(words[3], 16)
    if not done or len(outputs) != cycles:
        raise CheckError(f"the simulation gave {len(outputs)} of {cycles} cycles, see {log}")
    return pattern, [outputs[cycle] for cycle in range(cycles)]


def measure(pattern, outputs, chain, longest):
    """Every (length, inverted) for which scan_out[chain] repeats
    scan_in[chain] exactly, once the chain has filled."""
    sent = [(word >> chain) & 1 for word in pattern]
    seen = [(word >> chain) & 1 for word in outputs]
    found = []
    for length in range(1, longest + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == sent[cycle - length] ^ inverted
                   for cycle in range(length, len(seen))):
                found.append((length, inverted))
    return found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the netlist.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "bullfinch_compact", "6_final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    arguments = parser.parse_args()
    start = time.time()

    try:
        cells, aliases = read_netlist(arguments.netlist)
        chains, flop_count, problems = trace_chains(cells, aliases)
        lengths = [len(flops) for flops, _ in chains]
        longest = max(lengths, default=0)
        if longest == 0:
            raise CheckError("no chain holds a flop: " + "; ".join(problems))
        cycles = 2 * longest + 200
        pattern, outputs = simulate(arguments.netlist, arguments.work, cycles)
    except (CheckError, cell_models.ModelError, OSError, ValueError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1

    print(f"{len(cells)} cells, {flop_count} scan flops, {cycles} shift cycles")
    print("chain  flops  inverters  shifted  inverted  result")
    results = []
    for chain, (flops, inversions) in enumerate(chains):
        found = measure(pattern, outputs, chain, 2 * longest)
        passed = found == [(len(flops), len(flops) % 2)]
        results.append(passed)
        shifted = " ".join(str(length) for length, _ in found) or "none"
        inverted = " ".join("yes" if flag else "no" for _, flag in found) or "-"
        print(f"{chain:5}  {len(flops):5}  {inversions:9}  {shifted:>7}  {inverted:>8}  "
              f"{'pass' if passed else 'FAIL'}")

    balanced = max(lengths) - min(lengths) <= 1
    results.append(balanced)
    print(f"{'PASS' if balanced else 'FAIL'}  balance: chains of {min(lengths)} to {max(lengths)} flops")
    covered = sum(lengths) == flop_count and not problems
    results.append(covered)
    print(f"{'PASS' if covered else 'FAIL'}  trace: {sum(lengths)} of {flop_count} scan flops in the chains")
    for problem in problems:
        print(f"        {problem}")

    failed = results.count(False)
    print(f"scan shift {time.time() - start:.0f} s")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
