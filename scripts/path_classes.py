#!/usr/bin/env python3
"""Sort failing setup paths by unit and by class, and describe the worst ones."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STAGE = re.compile(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
PIN = re.compile(r"^\s+[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
PORT = re.compile(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(in\)")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
MACROS = ("fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64")
CLASSES = ("port", "controller", "macro read", "unit to unit", "within a unit")


class ReportError(Exception):
    pass


def unit_of(name):
    """The unit of an instance or pin name: its first level, or 'port'."""
    if "/" not in name and "." not in name:
        return "port"
    return name.split(".")[0].split("/")[0]


def register_of(name):
    """A register's RTL name without its bit and cell suffix."""
    name = name.split("/")[0]
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def parse_path(block, mode):
    lines = block.splitlines()
    start = lines[0].split()[1]
    end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
    edges = [index for index, line in enumerate(lines) if EDGE.match(line)]
    arrival_at = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
    if end is None or len(edges) < 2 or arrival_at is None or slack is None:
        raise ReportError(f"path from {start} could not be read")

    # The data begins at the launching register's clock pin, or at the
    # external delay of an input port.
    launch = lines[edges[0]:arrival_at]
    data_start = None
    launch_pin = None
    stages = 0
    wire = 0.0
    macro_output = 0.0
    start_is_macro = False
    for line in launch:
        stage = STAGE.match(line)
        pin = PIN.match(line)
        if line.rstrip().endswith("input external delay"):
            data_start = float(line.split()[1])
            continue
        if stage:
            delay, time, name, cell = float(stage.group(1)), float(stage.group(2)), stage.group(3), stage.group(4)
            if data_start is None:
                continue
            if cell in MACROS:
                macro_output = delay
                start_is_macro = True
            elif cell != "in":
                stages += 1
            continue
        if pin:
            delay, time, name, cell = float(pin.group(1)), float(pin.group(2)), pin.group(3), pin.group(4)
            if data_start is None and name.startswith(start):
                data_start = time
                launch_pin = name
                continue
            if data_start is not None:
                wire += delay
    if data_start is None:
        raise ReportError(f"path {start} -> {end} has no launch point")
    arrival = float(lines[arrival_at].split()[0])
    data = arrival - data_start

    start_unit = unit_of(start)
    end_unit = unit_of(end)
    if start_unit == "port":
        kind = "port"
    elif "u_clock_control" in (start_unit, end_unit):
        kind = "controller"
    elif start_is_macro:
        kind = "macro read"
    elif start_unit != end_unit:
        kind = "unit to unit"
    else:
        kind = "within a unit"
    return {
        "mode": mode, "start": start, "end": end, "slack": float(slack.group(1)), "data": data,
        "stages": stages, "wire": wire, "macro": macro_output, "class": kind,
        "unit": end_unit, "register": register_of(end), "from": register_of(start),
    }


def read_paths(report, mode):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks and "No paths found" not in text:
        raise ReportError(f"{report} holds no path and does not say that none fails")
    return [parse_path("Startpoint: " + block, mode) for block in blocks]


def table(title, rows, headers):
    widths = [max(len(str(row[index])) for row in rows + [headers]) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help="paths_MODE.rpt from scripts/path_classes.tcl")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    paths = []
    try:
        for report in args.reports:
            mode = report.stem.replace("paths_", "")
            paths += read_paths(report, mode)
    except (OSError, ReportError) as error:
        print(f"FAIL {error}")
        return 1

    output = []
    for mode in sorted({path["mode"] for path in paths}):
        chosen = [path for path in paths if path["mode"] == mode]
        tns = sum(path["slack"] for path in chosen)
        output.append(f"{mode}: {len(chosen)} failing endpoints, TNS {tns:.1f} ps, "
                      f"WNS {min(path['slack'] for path in chosen):.1f} ps\n")

        by_unit = defaultdict(list)
        by_class = defaultdict(list)
        by_register = defaultdict(list)
        for path in chosen:
            by_unit[path["unit"]].append(path["slack"])
            by_class[path["class"]].append(path["slack"])
            by_register[(path["unit"], path["class"], path["from"], path["register"])].append(path["slack"])
        rows = [(unit, len(s), f"{sum(s):.1f}", f"{min(s):.1f}")
                for unit, s in sorted(by_unit.items(), key=lambda item: sum(item[1]))]
        output.append(table(f"{mode}, by endpoint unit", rows, ("unit", "endpoints", "TNS (ps)", "WNS (ps)")))
        rows = [(kind, len(by_class[kind]), f"{sum(by_class[kind]):.1f}", f"{min(by_class[kind]):.1f}")
                for kind in CLASSES if kind in by_class]
        output.append(table(f"{mode}, by class", rows, ("class", "endpoints", "TNS (ps)", "WNS (ps)")))
        rows = [(unit, kind, start, end, len(s), f"{sum(s):.1f}", f"{min(s):.1f}")
                for (unit, kind, start, end), s in sorted(by_register.items(), key=lambda item: min(item[1]))]
        output.append(table(f"{mode}, by start and end register", rows,
                            ("unit", "class", "from", "to", "endpoints", "TNS (ps)", "WNS (ps)")))
        rows = []
        for path in sorted(chosen, key=lambda path: path["slack"])[:args.worst]:
            rows.append((f"{path['slack']:.1f}", f"{path['data']:.1f}", path["stages"],
                         f"{path['macro']:.1f}" if path["macro"] else "-",
                         f"{100.0 * path['wire'] / path['data']:.0f}%" if path["data"] > 0 else "-",
                         path["class"], path["start"], path["end"]))
        output.append(table(f"{mode}, worst {args.worst} paths", rows,
                            ("slack", "data", "stages", "macro", "wire", "class", "startpoint", "endpoint")))
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
