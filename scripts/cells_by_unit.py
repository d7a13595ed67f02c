#!/usr/bin/env python3
"""Count a flat netlist's cells and their area by unit: each register by its name, each other cell by the register or port its logic feeds."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\(\s*$")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*?)\),?\s*$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MEMORY_OUTPUTS = re.compile(r"^(rd_out|rdata|dout)")
MEMORIES = ("fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64")


class NetlistError(Exception):
    pass


def read_netlist(path):
    """Instances as (name, cell, {pin: net}), with the pins' nets as written."""
    instances = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(2).lstrip("\\"), match.group(1), {})
            continue
        if line.strip() == ");":
            instances.append(current)
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            raise NetlistError(f"{path}:{number}: cannot read the connection {line.strip()!r}")
        current[2][match.group(1)] = match.group(2).strip()
    if current is not None:
        raise NetlistError(f"{path}: the last instance is not closed")
    if not instances:
        raise NetlistError(f"{path}: no instance")
    return instances


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or cell in MEMORIES


SPLIT = ()


def unit_of(name):
    first = re.split(r"[.\[]", name)[0]
    if first in SPLIT:
        # one level further down, such as a generated lane
        # one level further down: a generated block by its index, a
        # submodule by its name, and the unit's own registers together
        match = re.match(re.escape(first) + r"\.(g_\w+\\?\[\d+\\?\]|u_\w+)", name)
        if match:
            return f"{first}.{match.group(1).replace(chr(92), '')}"
        return f"{first} (own)"
    return first if first.startswith("u_") else "top"


def read_sizes(paths):
    """Cell areas in um2 from the SIZE lines of LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        raise NetlistError("the LEF files give no cell size")
    return sizes


def outputs_of(cell, pins):
    if cell in MEMORIES:
        return [net for pin, net in pins.items() if MEMORY_OUTPUTS.match(pin)]
    return [net for pin, net in pins.items() if pin in OUTPUT_PINS]


def count(instances, sizes=None):
    driver = {}
    for index, (name, cell, pins) in enumerate(instances):
        for net in outputs_of(cell, pins):
            driver[net] = index

    # Each register claims the cells in its input cone that no earlier
    # register claimed; registers are taken in name order, so the count does
    # not depend on the netlist's order.
    owner = {}
    order = sorted((index for index, (_, cell, _) in enumerate(instances) if is_register(cell)),
                   key=lambda index: instances[index][0])
    for index in order:
        name, cell, pins = instances[index]
        unit = unit_of(name)
        owner[index] = unit
        outputs = set(outputs_of(cell, pins))
        queue = deque(net for pin, net in pins.items() if net not in outputs)
        while queue:
            net = queue.popleft()
            source = driver.get(net)
            if source is None or source in owner:
                continue
            source_name, source_cell, source_pins = instances[source]
            if is_register(source_cell):
                continue
            owner[source] = unit
            source_outputs = set(outputs_of(source_cell, source_pins))
            queue.extend(n for n in source_pins.values() if n not in source_outputs)

    units = defaultdict(Counter)
    for index, (name, cell, pins) in enumerate(instances):
        unit = owner.get(index, "to the outputs")
        units[unit]["cells"] += 1
        if sizes is not None and cell not in MEMORIES:
            if cell not in sizes:
                raise NetlistError(f"no LEF gives the size of {cell} ({name})")
            units[unit]["area"] += sizes[cell]
        if is_register(cell) and cell not in MEMORIES and not cell.startswith("ICG"):
            units[unit]["registers"] += 1
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--against", type=Path, help="another netlist of the block, for the difference")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="a LEF with cell sizes, for the area; repeat")
    parser.add_argument("--split", action="append", default=[], help="a unit to count by its next level; repeat")
    args = parser.parse_args()
    global SPLIT
    SPLIT = tuple(args.split)
    try:
        sizes = read_sizes(args.lef) if args.lef else None
        new = count(read_netlist(args.netlist), sizes)
        old = count(read_netlist(args.against), sizes) if args.against else None
    except (OSError, NetlistError) as error:
        print(f"FAIL {error}")
        return 1
    if sizes is not None:
        return print_areas(new, old)

    names = sorted(set(new) | set(old or {}), key=lambda unit: (unit in ("top", "to the outputs"), unit))
    if old is None:
        print(f"{'unit':<18} {'cells':>8} {'registers':>10}")
        for unit in names:
            print(f"{unit:<18} {new[unit]['cells']:>8} {new[unit]['registers']:>10}")
        print(f"{'all':<18} {sum(c['cells'] for c in new.values()):>8} {sum(c['registers'] for c in new.values()):>10}")
        return 0
    print(f"{'unit':<18} {'cells before':>12} {'cells after':>12} {'added':>7} {'registers before':>17} {'after':>7} {'added':>7}")
    for unit in names:
        before, after = old[unit], new[unit]
        print(f"{unit:<18} {before['cells']:>12} {after['cells']:>12} {after['cells'] - before['cells']:>+7} "
              f"{before['registers']:>17} {after['registers']:>7} {after['registers'] - before['registers']:>+7}")
    total_old = sum(c["cells"] for c in old.values())
    total_new = sum(c["cells"] for c in new.values())
    registers_old = sum(c["registers"] for c in old.values())
    registers_new = sum(c["registers"] for c in new.values())
    print(f"{'all':<18} {total_old:>12} {total_new:>12} {total_new - total_old:>+7} "
          f"{registers_old:>17} {registers_new:>7} {registers_new - registers_old:>+7}")
    return 0


def print_areas(new, old):
    """Cells and standard-cell area (um2, memories left out) by unit."""
    names = sorted(set(new) | set(old or {}), key=lambda unit: (unit in ("top", "to the outputs"), unit))
    old = old or {}
    print(f"{'unit':<24} {'cells before':>12} {'after':>7} {'area before':>12} {'after':>9} {'added':>8}")
    for unit in names:
        before, after = old.get(unit, Counter()), new[unit]
        print(f"{unit:<24} {before['cells']:>12} {after['cells']:>7} {before['area']:>12.1f} {after['area']:>9.1f} "
              f"{after['area'] - before['area']:>+8.1f}")
    total = lambda counts, key: sum(c[key] for c in counts.values())
    print(f"{'all':<24} {total(old, 'cells'):>12} {total(new, 'cells'):>7} {total(old, 'area'):>12.1f} "
          f"{total(new, 'area'):>9.1f} {total(new, 'area') - total(old, 'area'):>+8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
