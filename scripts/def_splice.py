#!/usr/bin/env python3
"""Splice the fix's routed nets into the patched layout, and hold the rest.

The patched DEF is the start layout with the fix's connections made and the
touched nets' wires removed. The routed DEF comes from a session in which
every other net was held as special wiring. The result is the patched DEF
with the touched nets' entries taken from the routed one. The script fails
unless the patched DEF equals the start outside the NETS section, every net
that is not touched has the start's entry byte for byte, and every touched
net in the routed DEF has the patched connections and a route.
"""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def sections(path):
    """Lines before the NETS section, its entries by name, and lines after it."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line)]
    ends = [index for index, line in enumerate(lines) if line == "END NETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"FAIL {path}: no single NETS section")
    head = lines[:starts[0] + 1]
    tail = lines[ends[0]:]
    entries = {}
    order = []
    name = None
    for line in lines[starts[0] + 1:ends[0]]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            if name in entries:
                sys.exit(f"FAIL {path}: net {name} appears twice")
            entries[name] = []
            order.append(name)
        elif name is None:
            sys.exit(f"FAIL {path}: unparsed line in NETS: {line[:80]}")
        entries[name].append(line)
    return head, order, entries, tail


def vias(path):
    """The VIAS section's lines."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^VIAS \d+ ;$.*?^END VIAS$", text, re.M | re.S)
    return match.group(0) if match else ""


def connections(entry):
    """The pin list of a net entry, up to its first option."""
    text = " ".join(entry)
    return text.split(" + ")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="finished DEF of the start layout")
    parser.add_argument("--patched", required=True, help="start layout with the fix connected, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        sys.exit("FAIL no touched nets are listed")
    touched_set = set(touched)

    start_head, start_order, start_nets, start_tail = sections(args.start)
    head, order, nets, tail = sections(args.patched)
    _, _, routed_nets, _ = sections(args.routed)

    problems = []
    # The NETS line carries the count, which grows by the fix's new nets.
    if head[:-1] != start_head[:-1] or tail != start_tail:
        first = next((index for index, (a, b) in enumerate(zip(head, start_head)) if a != b), None)
        problems.append(f"the patched DEF differs from the start outside its NETS section (line {first})")
    for name in start_order:
        if name not in nets:
            problems.append(f"net {name} of the start is missing from the patched DEF")
        elif name not in touched_set and nets[name] != start_nets[name]:
            problems.append(f"net {name} is not listed as touched but differs from the start")
    for name in order:
        if name not in start_nets and name not in touched_set:
            problems.append(f"new net {name} is not listed as touched")
    for name in touched:
        if name not in nets:
            problems.append(f"touched net {name} is not in the patched DEF")
            continue
        if name not in routed_nets:
            problems.append(f"touched net {name} is not in the routed DEF")
            continue
        if connections(routed_nets[name]) != connections(nets[name]):
            problems.append(f"touched net {name} has other pins in the routed DEF")
        pins = connections(nets[name]).count("(")
        if pins > 1 and not any("+ ROUTED" in line for line in routed_nets[name]):
            problems.append(f"touched net {name} has {pins} pins and no route")
    # A touched net's vias must be defined in the patched DEF.
    if vias(args.routed) != vias(args.patched):
        problems.append("the routed DEF defines other vias than the patched one")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    out = list(head)
    for name in order:
        out.extend(routed_nets[name] if name in touched_set else nets[name])
    out.extend(tail)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))

    held = len(start_order) - len(touched_set & set(start_order))
    print(f"nets held as in the start: {held}")
    print(f"nets routed again: {len(touched_set & set(start_order))}, new nets routed: {len(touched_set - set(start_order))}")
    print(f"PASS wrote {args.output}")


if __name__ == "__main__":
    main()
