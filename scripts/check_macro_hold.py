#!/usr/bin/env python3
# ============================================================================
# check_macro_hold.py
# SRAM contents across a scan shift and reset
# ============================================================================

import argparse
import hashlib
import os
import random
import re
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import cell_models  # noqa: E402
import check_scan_shift as scan_shift  # noqa: E402
from check_scan_shift import CheckError  # noqa: E402

BUILD_THREADS = 4
BUILD_SECONDS = 900
RUN_SECONDS = 300
SEED = 11
LISTED = 24
PERIOD = 10

FLOP = re.compile(r"^(SDFH|DFFHQN)")
BANK = re.compile(r"^(u_store\.g_row\[(\d+)\]\.u_channel)\.g_set\[(\d+)\]\.u_bank\.u_macro$")
TABLE = re.compile(r"^(.+\.u_weights)\.u_(b|bd)_macro\.u_macro$")
MACRO_WORDS = {"fakeram_256x64": 256, "fakeram7_128x64": 128}

SCENARIOS = [
    ("a", "scan_en falls with core_rst_n low, released 12 cycles later"),
    ("b", "scan_en falls with core_rst_n high, reset of 12 cycles from 2 cycles later"),
]

# Loads: slot 1 of set 0 up to beat 4, which writes z of rows 0 and 1 at
# word 3 * 1 + 2, then entry 9 of every table pair.
LOAD_SLOT = 1
LOAD_SET = 0
LOAD_BEATS = 5
ROW_ZERO_WORD = 0x1111222233334444
WEIGHT_ENTRY = 9
WEIGHT_B = 0x0AAA0BBB0CCC
WEIGHT_BD = 0x0DDD0EEE0FFF

# Pattern values at store row 0 and lane 0's table
STORE_ADDRESS = 5
ROW_ZERO_DATA = 0xDEADBEEFDEADBEEF
LANE_ZERO_WRITE_B = 0x0123456789AB

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

MACRO_MODEL = """\
module {master} (output reg [63:0] rd_out, input [{high}:0] addr_in, input we_in,
{indent}input [63:0] wd_in, input clk, input ce_in);
  reg [63:0] words [0:{last}];
  int        number = -1;
  time       watch_from = '1;

  always @(posedge clk)
    if (ce_in & we_in) begin
      words[addr_in] <= wd_in;
      if ($time >= watch_from)
        $display("WRITE %0d %0d %016h %0d", number, addr_in, wd_in, $time);
    end else if (ce_in) begin
      rd_out <= words[addr_in];
    end

  task load(input string file, input int index);
    number = index;
    $readmemh(file, words);
  endtask

  task watch;
    watch_from = $time;
  endtask

  task dump(input string phase);
    for (int address = 0; address <= {last}; address++)
      $display("WORD %s %0d %0d %016h", phase, number, address, words[address]);
  endtask
endmodule
"""

TESTBENCH = """\
`timescale 1ns/1ps

module macro_hold_tb;
  localparam int SHIFT = {shift};

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_type = '0;
  logic [127:0] cmd_data = '0;
  wire          cmd_ready;
  logic         vtx_ready = 1'b1;
  wire          vtx_valid;
  wire  [191:0] vtx_data;
  wire  [7:0]   vtx_tag;

  logic [15:0]  pattern [SHIFT];
  string        scenario;
  int           missed;

  bullfinch dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(cmd_valid), .cmd_type(cmd_type), .cmd_data(cmd_data), .cmd_ready(cmd_ready),
    .vtx_ready(vtx_ready), .vtx_valid(vtx_valid), .vtx_data(vtx_data), .vtx_tag(vtx_tag)
  );

  always #{half_period} core_clk = ~core_clk;

  initial begin
    #{limit};
    $display("BENCH TIMEOUT");
    $finish;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // cmd_ready changes only at rising edges, so its value at the falling
  // edge tells whether the next rising edge takes the packet.
  task automatic send(input logic [1:0] kind, input logic [127:0] data);
    bit taken;
    cmd_valid = 1'b1;
    cmd_type  = kind;
    cmd_data  = data;
    for (int waited = 0; ; waited++) begin
      if (waited == 64) begin
        $display("BENCH cmd_ready stayed low");
        $finish;
      end
      taken = cmd_ready;
      @(negedge core_clk);
      if (taken)
        break;
    end
    cmd_valid = 1'b0;
  endtask

  task automatic preload;
{preload}
  endtask

  task automatic watch;
{watch}
  endtask

  task automatic dump(input string phase);
{dump}
  endtask

  task automatic check_state;
    missed = 0;
{state}
    $display("STATE %0d", missed);
  endtask

  task automatic check_targets;
    missed = 0;
{targets}
    $display("TARGETS %0d", missed);
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $display("BENCH no scenario");
      $finish;
    end
    $readmemh("{pattern}", pattern);

    // First reset and preload
    cycles(12);
    core_rst_n = 1'b1;
    cycles(8);
    preload();

    // Loads
{packets}
    cycles(20);
    check_state();
    dump("loaded");

    // Shift
    if (scenario == "a") begin
      core_rst_n = 1'b0;
      cycles(4);
    end
    watch();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      scan_in = pattern[cycle];
      @(negedge core_clk);
    end
    check_targets();
    scan_en = 1'b0;
    $display("FALL %0d", $time);

    // Reset after the shift
    if (scenario == "a") begin
      cycles(12);
      core_rst_n = 1'b1;
    end else begin
      cycles(2);
      core_rst_n = 1'b0;
      cycles(12);
      core_rst_n = 1'b1;
    end
    cycles(20);
    dump("end");
    $display("BENCH DONE");
    $finish;
  end
endmodule
"""


# ============================================================================
# Netlist
# ============================================================================

def find_macros(cells):
    """Macro instances with their words and role: ('bank', row, set) or
    ('table', table path, 'b' or 'bd')."""
    macros = []
    for name in sorted(cells):
        master = cells[name][0]
        if not master.startswith("fakeram"):
            continue
        if master not in MACRO_WORDS:
            raise CheckError(f"{name}: no model for macro {master}")
        bank = BANK.match(name)
        table = TABLE.match(name)
        if bank and master == "fakeram_256x64":
            role = ("bank", int(bank.group(2)), int(bank.group(3)))
        elif table and master == "fakeram7_128x64":
            role = ("table", table.group(1), table.group(2))
        else:
            raise CheckError(f"{name}: not a store bank or a weight table")
        macros.append({"name": name, "master": master, "words": MACRO_WORDS[master],
                       "role": role})
    if not macros:
        raise CheckError("the netlist holds no SRAM macro")
    return macros


def register_flops(cells):
    """Flops by register bit, the name without the synthesis suffix."""
    flops = {}
    for name, (master, _) in cells.items():
        if FLOP.match(master):
            flops.setdefault(name.split("$")[0], []).append(name)
    return flops


def stored_parity(cells, aliases, chains):
    """Parity of every chain flop. After a shift a flop at position p
    stores the bit that entered scan_in p edges earlier, XOR its parity."""
    drivers = {}
    for name, (master, pins) in cells.items():
        if scan_shift.BUFFER.match(master) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], bool(scan_shift.INVERTER.match(master)))
    for source, target in aliases:
        drivers[target] = (source, False)

    def inverters(start, end):
        count = 0
        net = end
        for _ in range(1000):
            if net == start:
                return count
            if net not in drivers:
                raise CheckError(f"no buffer path from {start} to {end}")
            net, inverting = drivers[net]
            count += inverting
        raise CheckError(f"buffer loop between {start} and {end}")

    parity = {}
    for chain, (flops, traced) in enumerate(chains):
        source = f"scan_in[{chain}]"
        value = 0
        counted = 0
        for flop in flops:
            hop = inverters(source, cells[flop][1]["SI"])
            counted += hop
            value ^= hop & 1
            parity[flop] = value
            value ^= 1
            source = cells[flop][1]["QN"]
        counted += inverters(source, f"scan_out[{chain}]")
        if counted != traced:
            raise CheckError(f"chain {chain}: {counted} inverters by hop, {traced} traced")
    return parity


# ============================================================================
# Expected contents
# ============================================================================

def preload_word(instance, address):
    digest = hashlib.sha256(f"{instance}/{address}".encode()).hexdigest()
    return int(digest[:16], 16)


def packets_and_words(macros, generator):
    """Packets of the loads, per the packet formats, and the macro words
    that they write."""
    banks = {macro["role"][1:]: macro["name"] for macro in macros if macro["role"][0] == "bank"}
    tables = [macro for macro in macros if macro["role"][0] == "table"]
    packets = []
    written = {}

    packets.append((0, (LOAD_SET << 23) | (LOAD_SLOT << 16) | 0))
    for beat in range(LOAD_BEATS):
        row = 2 * (beat % 2)
        word = 3 * LOAD_SLOT + beat // 2
        low = generator.getrandbits(64)
        high = generator.getrandbits(64)
        if beat == LOAD_BEATS - 1:
            low = ROW_ZERO_WORD
        packets.append((1, (high << 64) | low))
        for bank_row, value in ((row, low), (row + 1, high)):
            if (bank_row, LOAD_SET) not in banks:
                raise CheckError(f"no macro for store row {bank_row}, set {LOAD_SET}")
            written[(banks[(bank_row, LOAD_SET)], word)] = value

    packets.append((0, (WEIGHT_ENTRY << 16) | 1))
    packets.append((2, (WEIGHT_BD << 48) | WEIGHT_B))
    for macro in tables:
        value = WEIGHT_B if macro["role"][2] == "b" else WEIGHT_BD
        written[(macro["name"], WEIGHT_ENTRY)] = value
    return packets, written


# ============================================================================
# Pattern
# ============================================================================

def choose_targets(macros, expected):
    """Register bits that the shift sets, by group: 'access' for the bank
    channels and weight tables, 'reset' for the stall and unit reset
    registers, 'sync' for the synchronizer."""
    targets = {"access": {}, "reset": {}, "sync": {}}
    access = targets["access"]

    channels = sorted({(macro["role"][1], BANK.match(macro["name"]).group(1))
                       for macro in macros if macro["role"][0] == "bank"})
    for row, channel in channels:
        words = [expected.get((f"{channel}.g_set[{bank_set}].u_bank.u_macro", STORE_ADDRESS))
                 for bank_set in (0, 1)]
        if None in words:
            raise CheckError(f"{channel} does not have both sets")
        data = ROW_ZERO_DATA if row == 0 else ~words[0] & MASK64
        if any(data == word for word in words):
            raise CheckError(f"{channel}: pattern data equals a stored word")
        for bank_set in (0, 1):
            access[f"{channel}.access[{bank_set}]"] = 1
            access[f"{channel}.write[{bank_set}]"] = 1
            for bit in range(8):
                access[f"{channel}.g_set[{bank_set}].address[{bit}]"] = (STORE_ADDRESS >> bit) & 1
        for bit in range(64):
            access[f"{channel}.stored_data[{bit}]"] = (data >> bit) & 1

    table_paths = sorted({macro["role"][1] for macro in macros if macro["role"][0] == "table"})
    lanes = []
    for table in table_paths:
        words = {side: expected.get((f"{table}.u_{side}_macro.u_macro", WEIGHT_ENTRY))
                 for side in ("b", "bd")}
        if None in words.values():
            raise CheckError(f"{table} does not have both macros")
        lane = re.match(r"^g_lane\[(\d+)\]\.", table)
        if lane:
            lanes.append(int(lane.group(1)))
        write_b = LANE_ZERO_WRITE_B if table.startswith("g_lane[0].") else ~words["b"] & MASK48
        write_bd = ~words["bd"] & MASK48
        if write_b == words["b"] & MASK48 or write_bd == words["bd"] & MASK48:
            raise CheckError(f"{table}: pattern data equals a stored word")
        access[f"{table}.write_pending"] = 1
        access[f"{table}.read_pending"] = 0
        for bit in range(7):
            access[f"{table}.address[{bit}]"] = (WEIGHT_ENTRY >> bit) & 1
        for bit in range(48):
            access[f"{table}.write_b[{bit}]"] = (write_b >> bit) & 1
            access[f"{table}.write_bd[{bit}]"] = (write_bd >> bit) & 1

    targets["reset"]["u_vertex_output.ready_sample"] = 1
    for unit in ("front", "store", "row", "output"):
        targets["reset"][f"rst_{unit}"] = 0
    for lane in sorted(lanes):
        targets["reset"][f"rst_lane[{lane}]"] = 0
    targets["sync"]["u_reset_sync.sample_n"] = 1
    targets["sync"]["u_reset_sync.held_n"] = 1
    return targets


def reset_values(targets):
    """Bits with a known value once the loads have settled, to confirm the
    polarity of the flops before the shift."""
    values = {}
    for name in targets["access"]:
        if re.search(r"\.(access|write)\[\d\]$|\.(write|read)_pending$", name):
            values[name] = 0
    values.update(targets["reset"])
    values.update(targets["sync"])
    return values


def build_pattern(chains, parity, placed, generator):
    """Shift pattern, one 16-bit word per cycle, that leaves every placed
    flop at its value after the last shift edge."""
    length = max(len(flops) for flops, _ in chains)
    bits = [[generator.getrandbits(1) for _ in range(length)] for _ in chains]
    for chain, (flops, _) in enumerate(chains):
        for position, flop in enumerate(flops):
            if flop in placed:
                bits[chain][length - 1 - position] = placed[flop] ^ parity[flop]
    return [sum(bits[chain][cycle] << chain for chain in range(len(chains)))
            for cycle in range(length)]


# ============================================================================
# Simulation
# ============================================================================

def write_sources(netlist, work, macros, packets, pattern, state_flops, target_flops):
    os.makedirs(work, exist_ok=True)
    cell_models.write_models(cell_models.cell_types(netlist), os.path.join(work, "cells.v"))

    models = []
    for master, words in sorted(MACRO_WORDS.items()):
        models.append(MACRO_MODEL.format(master=master, high=(words - 1).bit_length() - 1,
                                         last=words - 1, indent=" " * (len(master) + 8)))
    with open(os.path.join(work, "macros.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n".join(models))

    pattern_file = os.path.abspath(os.path.join(work, "pattern.hex"))
    with open(pattern_file, "w") as handle:
        handle.write("\n".join(f"{word:04x}" for word in pattern) + "\n")

    preload = []
    watch = []
    dump = []
    for index, macro in enumerate(macros):
        file = os.path.abspath(os.path.join(work, f"preload_{index:02d}.hex"))
        with open(file, "w") as handle:
            for address in range(macro["words"]):
                handle.write(f"{preload_word(macro['name'], address):016x}\n")
        reference = f"dut.\\{macro['name']} "
        preload.append(f'    {reference}.load("{file}", {index});')
        watch.append(f"    {reference}.watch();")
        dump.append(f"    {reference}.dump(phase);")

    def checks(flops):
        lines = []
        for index, (flop, value) in enumerate(flops):
            lines.append(f"    if (dut.\\{flop} .QN !== 1'b{1 - value}) begin")
            lines.append(f'      $display("MISS %0d", {index});')
            lines.append("      missed++;")
            lines.append("    end")
        return "\n".join(lines)

    sends = [f"    send(2'd{kind}, 128'h{data:032x});" for kind, data in packets]
    limit = PERIOD * (len(pattern) + 400)
    bench = os.path.join(work, "macro_hold_tb.sv")
    with open(bench, "w") as handle:
        handle.write(TESTBENCH.format(shift=len(pattern), limit=limit, pattern=pattern_file,
                                      half_period=PERIOD // 2,
                                      preload="\n".join(preload), watch="\n".join(watch),
                                      dump="\n".join(dump), state=checks(state_flops),
                                      targets=checks(target_flops), packets="\n".join(sends)))
    return bench


def build(netlist, work, bench):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    scan_shift.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--timescale", "1ns/1ps", "--top-module", "macro_hold_tb",
                    "-j", str(BUILD_THREADS), "--Mdir", objects, "-o", "macro_hold_tb",
                    bench, os.path.join(work, "cells.v"), os.path.join(work, "macros.v"),
                    os.path.abspath(netlist)],
                   os.path.join(work, "build.log"), BUILD_SECONDS)
    return os.path.join(objects, "macro_hold_tb")


def simulate(binary, work, scenario, macros):
    log = os.path.join(work, f"run_{scenario}.log")
    scan_shift.run([binary, f"+scenario={scenario}"], log, RUN_SECONDS)

    result = {"words": {"loaded": {}, "end": {}}, "writes": [], "misses": {}, "counts": {},
              "fall": None}
    pending = []
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "WORD":
                    index, address = int(words[2]), int(words[3])
                    result["words"][words[1]][(macros[index]["name"], address)] = int(words[4], 16)
                elif keyword == "WRITE":
                    index, address = int(words[1]), int(words[2])
                    result["writes"].append((macros[index]["name"], address,
                                             int(words[3], 16), int(words[4])))
                elif keyword == "FALL":
                    result["fall"] = int(words[1])
                elif keyword == "MISS":
                    pending.append(int(words[1]))
                elif keyword in ("STATE", "TARGETS"):
                    result["counts"][keyword] = int(words[1])
                    result["misses"][keyword] = pending
                    pending = []
                elif keyword == "BENCH":
                    if words[1:] != ["DONE"]:
                        raise CheckError(f"scenario {scenario}: {line.strip()}, see {log}")
                    done = True
            except (IndexError, KeyError, ValueError):
                raise CheckError(f"scenario {scenario}: cannot read '{line.strip()}' in {log}")
    if not done or result["fall"] is None:
        raise CheckError(f"scenario {scenario} did not finish, see {log}")
    return result


# ============================================================================
# Main
# ============================================================================

def place_targets(targets, registers, in_chains):
    """Chain flops with the value that the shift leaves in them, and the
    named flops that no chain reaches."""
    placed = {}
    outside = []
    for group, bits in targets.items():
        for register, value in bits.items():
            flops = registers.get(register, [])
            if not flops and group == "sync":
                outside.append(f"{register} (not in the netlist)")
            elif not flops:
                raise CheckError(f"no flop for {register}")
            for flop in flops:
                if flop in in_chains:
                    placed[flop] = value
                elif group == "access":
                    raise CheckError(f"{flop} is in no chain, so the shift cannot set it")
                else:
                    outside.append(flop)
    return placed, outside


def unused_spare(cells, name):
    pins = cells[name][1]
    return name.startswith("spare_") and pins.get("D", "").endswith("_tie")


def list_lines(lines):
    for line in lines[:LISTED]:
        print(f"        {line}")
    if len(lines) > LISTED:
        print(f"        and {len(lines) - LISTED} more")


def main():
    parser = argparse.ArgumentParser(description="SRAM contents across a scan shift and the "
                                                 "reset after it.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "bullfinch_compact", "6_final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "macro_hold"))
    arguments = parser.parse_args()
    start = time.time()
    generator = random.Random(SEED)

    try:
        cells, aliases = scan_shift.read_netlist(arguments.netlist)
        chains, _, problems = scan_shift.trace_chains(cells, aliases)
        problems = [problem for problem in problems if "in no chain" not in problem]
        if problems:
            raise CheckError("; ".join(problems))
        lengths = [len(flops) for flops, _ in chains]
        if min(lengths) == 0:
            raise CheckError("a chain holds no flop")
        parity = stored_parity(cells, aliases, chains)
        macros = find_macros(cells)

        expected = {(macro["name"], address): preload_word(macro["name"], address)
                    for macro in macros for address in range(macro["words"])}
        packets, written = packets_and_words(macros, generator)
        expected.update(written)

        targets = choose_targets(macros, expected)
        registers = register_flops(cells)
        placed, outside = place_targets(targets, registers, set(parity))
        state = [(flop, value) for register, value in reset_values(targets).items()
                 for flop in registers.get(register, [])]
        target_flops = sorted(placed.items())

        named = set(outside)
        others = sorted(flop for flops in registers.values() for flop in flops
                        if flop not in parity and flop not in named)
        spares = [flop for flop in others if unused_spare(cells, flop)]
        others = [flop for flop in others if flop not in spares]

        print(f"{arguments.netlist}: {len(cells)} cells, {len(macros)} macros, "
              f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{len(spares)} unused spare flops")
        print(f"loads: {len(packets)} packets writing {len(written)} macro words")
        print(f"shift: {max(lengths)} cycles, {len(target_flops)} flops set to their targets")
        for flop in outside + others:
            print(f"outside the chains: {flop}")

        pattern = build_pattern(chains, parity, placed, generator)
        bench = write_sources(arguments.netlist, arguments.work, macros, packets, pattern,
                              state, target_flops)
        binary = build(arguments.netlist, arguments.work, bench)

        results = {}
        for scenario, _ in SCENARIOS:
            result = simulate(binary, arguments.work, scenario, macros)
            for phase, flops in (("STATE", state), ("TARGETS", target_flops)):
                if phase not in result["counts"]:
                    raise CheckError(f"scenario {scenario}: no {phase} line")
                misses = result["misses"][phase]
                if result["counts"][phase] != len(misses):
                    raise CheckError(f"scenario {scenario}: {phase} count differs from its lines")
                if misses:
                    first = flops[misses[0]]
                    when = "before the shift" if phase == "STATE" else "when scan_en fell"
                    raise CheckError(f"scenario {scenario}: {len(misses)} flops off their value "
                                     f"{when}, such as {first[0]} (expected {first[1]})")
            for phase in ("loaded", "end"):
                if set(result["words"][phase]) != set(expected):
                    raise CheckError(f"scenario {scenario}: incomplete dump '{phase}'")
            loaded = result["words"]["loaded"]
            wrong = sorted(key for key in expected if loaded[key] != expected[key])
            if wrong:
                name, address = wrong[0]
                raise CheckError(f"scenario {scenario}: {len(wrong)} words differ after the "
                                 f"loads, such as {name} word {address} "
                                 f"({loaded[wrong[0]]:016x}, expected {expected[wrong[0]]:016x})")
            results[scenario] = result
    except (CheckError, cell_models.ModelError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1

    print(f"{len(state)} flops at their reset values before the shift, {len(target_flops)} at "
          f"their targets when scan_en fell, in both scenarios")
    changed = {}
    for scenario, result in results.items():
        end = result["words"]["end"]
        changed[scenario] = sorted(key for key in expected if end[key] != expected[key])

    width = max(len(macro["name"]) for macro in macros)
    header = "  ".join(f"{scenario} changed  {scenario} writes" for scenario, _ in SCENARIOS)
    print(f"{'macro':{width}}  words  {header}")
    for macro in macros:
        figures = []
        for scenario, _ in SCENARIOS:
            words = sum(1 for name, _ in changed[scenario] if name == macro["name"])
            writes = sum(1 for write in results[scenario]["writes"] if write[0] == macro["name"])
            figures.append(f"{words:9}  {writes:8}")
        print(f"{macro['name']:{width}}  {macro['words']:5}  {'  '.join(figures)}")

    passed = []
    for scenario, description in SCENARIOS:
        writes = results[scenario]["writes"]
        words = changed[scenario]
        macro_count = len({name for name, _ in words} | {write[0] for write in writes})
        ok = not writes and not words
        passed.append(ok)
        spread = f", in {macro_count} macros" if macro_count else ""
        print(f"{'PASS' if ok else 'FAIL'}  scenario {scenario}, {description}: "
              f"{len(words)} words changed, {len(writes)} writes after the shift began{spread}")
        fall = results[scenario]["fall"]
        lines = []
        for name, address, value, moment in sorted(writes, key=lambda write: (write[3], write[0])):
            if moment < fall:
                when = f"during the shift, at {moment} ns"
            else:
                when = f"edge {(moment - fall + PERIOD - 1) // PERIOD} after scan_en fell"
            lines.append(f"write {name} word {address} = {value:016x}, {when}")
        list_lines(lines)
        end = results[scenario]["words"]["end"]
        list_lines([f"changed {name} word {address}: {end[(name, address)]:016x}, "
                    f"expected {expected[(name, address)]:016x}" for name, address in words])

    failed = passed.count(False)
    print(f"macro hold {time.time() - start:.0f} s")
    print(f"{len(passed) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
