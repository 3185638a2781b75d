#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Simulation models for the standard cells of a netlist
# ============================================================================

import argparse
import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                          "platforms", "asap7", "verilog", "stdcell")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")
STATE_CELLS = re.compile(r"^(DFFL|DFFH[^Q]|DFFHQx|DHL|DLL|SDFL|ASYNC)")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# The kit's scan flop updates its output through a table primitive, which
# the simulators settle before the later branches of the clock tree have
# fired, so a chain hop onto a gated branch shifts through two flops in one
# edge. This model writes with a non-blocking assignment instead. An edge
# that only may have risen (through X) leaves QN unknown unless the flop
# would load the value that it holds.
SCAN_FLOP = """\
module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = ~(SE ? SI : D);
  reg previous;

  always @(CLK) begin
    if (previous === 1'b0 && CLK === 1'b1) begin
      QN <= next;
    end else if (previous !== 1'b1 && CLK !== 1'b0 && QN !== next) begin
      QN <= 1'bx;
    end
    previous = CLK;
  end
endmodule
"""

# The spare flops take the same form, without the scan multiplexer.
PLAIN_FLOP = """\
module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;

  wire next = ~D;
  reg previous;

  always @(CLK) begin
    if (previous === 1'b0 && CLK === 1'b1) begin
      QN <= next;
    end else if (previous !== 1'b1 && CLK !== 1'b0 && QN !== next) begin
      QN <= 1'bx;
    end
    previous = CLK;
  end
endmodule
"""


class ModelError(Exception):
    pass


def read_kit(folder):
    """Module and primitive texts of the kit's models, by name."""
    if not os.path.isdir(folder):
        raise ModelError(f"no cell models in {folder}")
    modules = {}
    primitives = {}
    for file_name in sorted(os.listdir(folder)):
        if not file_name.startswith("asap7sc7p5t_") or not file_name.endswith(".v"):
            continue
        with open(os.path.join(folder, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.M | re.S):
            primitives[match.group(1)] = match.group(0)
    if not modules:
        raise ModelError(f"no modules in the models of {folder}")
    return modules, primitives


def cell_types(netlist):
    """Masters instantiated in a flat netlist, without the macros."""
    if not os.path.exists(netlist):
        raise ModelError(f"no netlist {netlist}")
    with open(netlist) as handle:
        text = handle.read()
    names = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M))
    if not names:
        raise ModelError(f"{netlist}: no ASAP7 cells")
    return names


def write_models(names, output, folder=KIT_MODELS):
    modules, primitives = read_kit(folder)
    texts = []
    for name in sorted(names):
        if PHYSICAL_CELLS.match(name):
            continue
        match = FLAVOUR.match(name)
        if not match:
            raise ModelError(f"{name}: not a cell of a known flavour")
        if STATE_CELLS.match(name):
            raise ModelError(f"{name}: no model is kept for this sequential cell")
        if name.startswith("SDFH"):
            texts.append(SCAN_FLOP.format(name=name))
            continue
        if name.startswith("DFFHQN"):
            texts.append(PLAIN_FLOP.format(name=name))
            continue
        kit_name = match.group(1) + "_R"
        if kit_name not in modules:
            raise ModelError(f"{name}: the kit has no model {kit_name}")
        texts.append(re.sub(r"^module\s+\w+", f"module {name}", modules[kit_name], count=1))

    used = [text for name, text in sorted(primitives.items())
            if any(re.search(rf"\b{name}\b", model) for model in texts)]
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(used + texts))
        handle.write("\n")
    return len(texts)


def main():
    parser = argparse.ArgumentParser(description="Simulation models for the cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        count = write_models(cell_types(arguments.netlist), arguments.output)
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    print(f"{count} cell models in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
