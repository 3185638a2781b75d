#!/usr/bin/env python3
# ============================================================================
# splice_def.py
# Routed fix nets spliced into the release's DEF
# ============================================================================

"""The routing session lists the nets of the fix. Their entries in its DEF,
pins and wires, replace the release's entries of the same name or join
them, and nothing else of the release's DEF changes."""

import argparse
import re
import sys


def net_entries(text):
    """The NETS section's entries by name, in order, and the section's span."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$\n?", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if len(order) != int(start.group(1)):
        raise SystemExit(f"NETS gives {start.group(1)} nets and holds {len(order)}")
    return entries, order, start, end


def main():
    parser = argparse.ArgumentParser(description="Splice the fix's routed nets into the release's DEF.")
    parser.add_argument("--start", required=True, help="release final DEF")
    parser.add_argument("--routed", required=True, help="DEF of the fix's routing session")
    parser.add_argument("--nets", required=True, help="names of the fix's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    routed_text = open(args.routed).read()
    start_entries, start_order, start_head, start_end = net_entries(start_text)
    routed_entries, _, _, _ = net_entries(routed_text)
    fix_order = [line.strip() for line in open(args.nets) if line.strip()]
    if not fix_order:
        raise SystemExit(f"{args.nets} names no net")
    fix_entries = {}
    for name in fix_order:
        key = name.replace("[", "\\[").replace("]", "\\]")
        entry = routed_entries.get(key, routed_entries.get(name))
        if entry is None or "+ ROUTED" not in entry:
            raise SystemExit(f"fix net {name} has no wires in {args.routed}")
        fix_entries[key if key in routed_entries else name] = entry
    fix_order = list(fix_entries)

    replaced = [name for name in fix_order if name in start_entries]
    added = [name for name in fix_order if name not in start_entries]
    body = "".join(fix_entries[name] if name in fix_entries else start_entries[name] for name in start_order)
    body += "".join(fix_entries[name] for name in added)
    count = len(start_order) + len(added)
    text = (start_text[:start_head.start()] + f"NETS {count} ;\n" + body + start_text[start_end.start():])

    # The components, pins, special nets and everything else stay as they were
    outside_start = start_text[:start_head.start()] + start_text[start_end.start():]
    outside_text = text[:text.index(f"NETS {count} ;\n")] + text[text.index("END NETS\n"):]
    if outside_start != outside_text:
        raise SystemExit("the splice changed the DEF outside its NETS section")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spliced {len(replaced)} nets routed again and {len(added)} new nets into {args.out}")
    for name in replaced:
        print(f"  routed again  {name}")
    for name in added:
        print(f"  new           {name}")


if __name__ == "__main__":
    sys.exit(main())
