#!/usr/bin/env python3
"""Bump feed of the trial top: sign-off's power sources on the top's M9 straps.

Each bump is a square pad over the M9 straps. A pad of one net covers two
adjacent straps of that net, so the pads of each net stand in columns 21.6 um
apart, over every pair of straps, and in rows PITCH apart. Over the block the
straps are the block's own M9 pins. Sign-off's drop analysis draws each of
the block's pins' current at the pin's middle, so one row of each net stands
beside that middle, the VDD row just south of it and the VSS row just north,
1 um apart. Every strap that a pad covers is fed at points under the pad.
"""

import argparse
import re
import sys

STRAP_LAYER = "M9"


def straps(def_path):
    """M9 shapes of each supply net in the DEF: {net: [(x, y1, y2, width)]} in um."""
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    shapes = {}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        found = []
        for width, x1, y1, x2, y2 in re.findall(
                rf"{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x1 != x2:
                continue
            found.append((int(x1) / units, int(y1) / units, int(y2) / units, int(width) / units))
        shapes[net] = found
    return shapes


def block_pins(lef_path, origin):
    """M9 pin rectangles of the block's abstract, placed at origin: {net: [(x, y1, y2, width)]}."""
    text = open(lef_path).read()
    pins = {}
    for net in ("VDD", "VSS"):
        body = re.search(rf"PIN {net}\n(.*?)END {net}", text, re.S).group(1)
        found = []
        for x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
            x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
            found.append(((x1 + x2) / 2 + origin[0], y1 + origin[1], y2 + origin[1], x2 - x1))
        pins[net] = found
    return pins


def on_wire(wires, x, y):
    return any(abs(x - wx) <= width / 2 and y1 <= y <= y2 for wx, y1, y2, width in wires)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="finished DEF of the top")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block", default="u_rlm", help="instance of the block")
    parser.add_argument("--pitch", type=float, required=True, help="row pitch of each net's bumps in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    parser.add_argument("--points", type=int, default=3, help="points on each strap under a pad")
    parser.add_argument("--toml", help="sign-off sources to write")
    parser.add_argument("--vsrc", help="sources for the IR run, one file per net: a {net} in the name")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--block-mw", type=float, required=True, help="the block's power in mW")
    parser.add_argument("--sheet", type=float, default=0.4, help="M9 sheet resistance in ohm per square")
    parser.add_argument("--limit-pct", type=float, default=1.5, help="drop allowed in the top's grid")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die_height = int(die.group(4)) / units
    placed = re.search(rf"^\s*- {re.escape(arguments.block)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", text, re.M)
    if placed is None:
        sys.exit(f"{arguments.block} is not placed at R0 in {arguments.def_path}")
    origin = [int(placed.group(1)) / units, int(placed.group(2)) / units]
    wires = straps(arguments.def_path)
    pins = block_pins(arguments.block_lef, origin)
    # One row of each net beside the middle of the block's pins, where the
    # drop analysis draws the block's current: VDD's pads end 1 um south of
    # it and VSS's 1 um north.
    middle = (min(y1 for _, y1, _, _ in pins["VDD"]) + max(y2 for _, _, y2, _ in pins["VDD"])) / 2
    beside = {"VDD": middle - arguments.pad / 2 - 1, "VSS": middle + arguments.pad / 2 + 1}

    sources = {}
    for net in ("VDD", "VSS"):
        shapes = wires.get(net, []) + pins[net]
        if not wires.get(net):
            sys.exit(f"no {STRAP_LAYER} straps of {net} in {arguments.def_path}")
        columns = sorted({round(x, 3) for x, _, _, _ in shapes})
        # pads over pairs of straps, from the west
        pad_columns = [(columns[i] + columns[i + 1]) / 2 for i in range(0, len(columns) - 1, 2)]
        if len(columns) % 2:
            pad_columns.append(columns[-1])
        first = beside[net]
        while first - arguments.pitch >= 0:
            first -= arguments.pitch
        rows = []
        y = first
        while y <= die_height:
            rows.append(y)
            y += arguments.pitch
        half = arguments.pad / 2
        spread = [half * (2 * k / (arguments.points - 1) - 1) * 0.75 for k in range(arguments.points)] \
            if arguments.points > 1 else [0.0]
        points = []
        for pad_x in pad_columns:
            covered = [x for x in columns if abs(x - pad_x) <= half - 0.8]
            for pad_y in rows:
                for x in covered:
                    for offset in spread:
                        y = round(pad_y + offset, 3)
                        if 0 < y < die_height and on_wire(shapes, x, y):
                            points.append((round(x, 3), y))
        sources[net] = points
        print(f"{net}: {len(pad_columns)} columns of pads, {len(rows)} rows, {len(points)} source points")

    # Pitch from the drop along one of the block's straps: each carries its
    # share of the block's current, spread evenly over its length, and is
    # fed under every pad over it, over about three quarters of the pad.
    pin_count = len(pins["VDD"])
    pin_length = max(y2 - y1 for _, y1, y2, _ in pins["VDD"])
    pin_width = pins["VDD"][0][3]
    strap_current = arguments.block_mw / 1000 / arguments.volts / pin_count
    per_um = strap_current / pin_length
    ohm_per_um = arguments.sheet / pin_width
    allowed = arguments.limit_pct / 100 * arguments.volts
    fed = arguments.pad * 0.75 if arguments.points > 1 else 0.0
    span = (8 * allowed / (per_um * ohm_per_um)) ** 0.5
    # drawn at the pin's middle: the nearest point under the row beside it
    nearest = 1 + arguments.pad / 2 - (arguments.pad / 2 * 0.75 if arguments.points > 1 else 0.0)
    lumped = strap_current * ohm_per_um * nearest
    end = (2 * allowed / (per_um * ohm_per_um)) ** 0.5
    bound = span + fed
    header = (
        f"# Bump feed of the trial top, generated by scripts/trial_top_bumps.py (make trial-power)\n"
        f"# from the finished DEF: sign-off's power sources on the top's M9 straps, over the\n"
        f"# block on its own M9 pins. Pads of {arguments.pad:g} um each cover two straps of one net, so\n"
        f"# each net's pads stand in columns 21.6 um apart and rows {arguments.pitch:g} um apart, the\n"
        f"# rows of both nets beside the middle of the block's pins, VDD's 1 um south of it and\n"
        f"# VSS's 1 um north; {arguments.points} points on each strap under a pad.\n"
        f"# Pitch: the block draws {arguments.block_mw:g} mW, {1000 * strap_current:.2f} mA on each of its\n"
        f"# {pin_count} straps of a net, {1000 * per_um:.4f} mA/um over {pin_length:.1f} um; a {pin_width:g} um\n"
        f"# strap at {arguments.sheet:g} ohm/sq has {ohm_per_um:.3f} ohm/um. Fed at both ends of a span L,\n"
        f"# it drops j r L^2 / 8, so {arguments.limit_pct:g}% of {arguments.volts:g} V ({1000 * allowed:.2f} mV) allows\n"
        f"# L = {span:.1f} um between pads, and with about {fed:.0f} um fed under each pad a row\n"
        f"# pitch of at most {bound:.1f} um. A strap's end beyond the last pad is fed from one\n"
        f"# side and drops j r L^2 / 2, so it may reach {end:.1f} um past the pad's points.\n"
        f"# Sign-off's analysis draws each pin's current at its middle instead, which the row\n"
        f"# beside it feeds from {nearest:.0f} um away: {1000 * strap_current:.2f} mA over {nearest:.0f} um drops {1000 * lumped:.2f} mV. The\n"
        f"# IR run of the finished layout measures the pitch taken (record Trial top layout,\n"
        f"# section Power grid).\n"
    )
    print(f"pitch bound {bound:.1f} um, taken {arguments.pitch:g} um")
    if arguments.pitch > bound:
        sys.exit(f"a row pitch of {arguments.pitch:g} um exceeds the bound of {bound:.1f} um")

    if arguments.toml:
        with open(arguments.toml, "w") as output:
            output.write(header)
            output.write("[power]\n")
            for net, points in sources.items():
                entries = ",\n    ".join(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
                output.write(f"sources.{net} = [\n    {entries},\n]\n")
    if arguments.vsrc:
        for net, points in sources.items():
            with open(arguments.vsrc.format(net=net), "w") as output:
                for x, y in points:
                    volts = arguments.volts if net == "VDD" else 0.0
                    output.write(f"{x:.3f},{y:.3f},1,{volts}\n")


if __name__ == "__main__":
    main()
