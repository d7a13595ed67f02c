#!/usr/bin/env python3
"""Wire length of the clock trunk nets of a routed DEF, by layer, with and without the trunk rule."""

import argparse
import re
import sys
from collections import defaultdict

RULE_LAYERS = ("M5", "M6", "M7")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def read_clock_nets(path):
    """Return {net: (rule or None, [(layer, taper, length in DEF units)])} for every clock net."""
    nets = {}
    units = None
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
                current = None
            elif in_nets and text.startswith("- "):
                current = None
                if "+ USE CLOCK" in text:
                    name = text.split()[1]
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                    nets[name] = (rule.group(1) if rule else None, [])
                    current = nets[name][1]
            elif in_nets and current is not None and (text.startswith("+ ROUTED") or text.startswith("NEW")):
                words = text.replace("+ ROUTED", "NEW").split()
                layer = words[1]
                taper = "TAPER" in words
                points = POINT.findall(text)
                if "RECT" in words or len(points) < 2:
                    continue
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                current.append((layer, taper, abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))))
    if units is None or not nets:
        raise DefError(f"{path}: no units or no clock nets")
    return units, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--trunks-from", help="DEF whose nets with a rule name the trunks (default: the same DEF)")
    args = parser.parse_args()

    try:
        units, nets = read_clock_nets(args.def_file)
        reference = nets if args.trunks_from is None else read_clock_nets(args.trunks_from)[1]
    except (DefError, OSError) as error:
        sys.exit(f"clock_trunks: {error}")
    trunks = sorted(name for name, (rule, _) in reference.items() if rule)
    if not trunks:
        sys.exit("clock_trunks: the reference DEF has no clock net with a rule")
    missing = [name for name in trunks if name not in nets]
    if missing:
        sys.exit(f"clock_trunks: {len(missing)} trunk nets missing, e.g. {missing[0]}")

    by_layer = defaultdict(float)
    tapered = 0.0
    tapered_nets = set()
    with_rule = 0
    for name in trunks:
        rule, segments = nets[name]
        with_rule += rule is not None
        for layer, taper, length in segments:
            by_layer[layer] += length / units
            if taper and rule is not None and layer in RULE_LAYERS:
                tapered += length / units
                tapered_nets.add(name)

    print(f"trunk nets {len(trunks)}, with the rule {with_rule}")
    print(f"trunk wire {sum(by_layer.values()):.1f} um: " + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(by_layer.items())))
    print(f"tapered trunk wire on {'/'.join(RULE_LAYERS)} {tapered:.1f} um on {len(tapered_nets)} nets")


if __name__ == "__main__":
    main()
