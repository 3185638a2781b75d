#!/usr/bin/env python3
# ============================================================================
# remove_ports.py
# Turn output ports of a netlist into plain wires
# ============================================================================

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if header is None:
        sys.exit("remove_ports: module %s not found" % top)

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("remove_ports: %s not among the ports of %s" % (" ".join(missing), top))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit("remove_ports: no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    with open(arguments.target, "w") as handle:
        handle.write(remove_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
