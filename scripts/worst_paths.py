#!/usr/bin/env python3
"""Summarize the worst setup path at SS and hold path at FF of each clock, from a sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")
CHECKS = (("setup", "SS"), ("hold", "FF"))
STAGE = re.compile(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
PIN = re.compile(r"^\s+[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
FIGURE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|library hold time)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")


class ReportError(Exception):
    pass


def split_paths(text):
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ReportError("no path in the report")
    return ["Startpoint: " + block for block in blocks]


def parse_path(block):
    lines = block.splitlines()
    start = lines[0].split()[1]
    end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
    group = next((line.split(": ", 1)[1] for line in lines if line.startswith("Path Group: ")), None)
    if end is None or group is None:
        raise ReportError(f"path from {start} has no endpoint or group")
    if group == "path delay":
        return None
    edges = [index for index, line in enumerate(lines) if EDGE.match(line)]
    arrival_at = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
    if len(edges) < 2 or arrival_at is None or slack is None:
        raise ReportError(f"path {start} -> {end} could not be read")

    # launch side up to the arrival, capture side after the second edge
    launch = lines[edges[0]:arrival_at]
    capture = lines[edges[1]:]
    launch_edge = float(EDGE.match(lines[edges[0]]).group(2))
    capture_edge = float(EDGE.match(lines[edges[1]]).group(2))
    launch_clock = None
    stages = 0
    data_start = None
    # An input port's path is launched at its reference pin, plus the external delay.
    for line in launch:
        pin = PIN.match(line)
        stage = STAGE.match(line)
        if pin and launch_clock is None:
            launch_clock = float(pin.group(2)) - launch_edge
            data_start = float(pin.group(2))
        elif line.rstrip().endswith("input external delay"):
            data_start = float(line.split()[1])
        elif stage and data_start is not None and stage.group(4) != "in":
            stages += 1
    capture_clock = None
    figures = {}
    for line in capture:
        pin = PIN.match(line)
        if pin and capture_clock is None:
            capture_clock = float(pin.group(2)) - capture_edge
        figure = FIGURE.match(line)
        if figure:
            figures[figure.group(3)] = float(figure.group(1))
    arrival = float(lines[arrival_at].split()[0])
    if launch_clock is None or capture_clock is None:
        raise ReportError(f"path {start} -> {end}: clock pins not found")
    return {
        "group": group,
        "start": start,
        "end": end,
        "slack": float(slack.group(1)),
        "launch": launch_clock,
        "capture": capture_clock,
        "data": arrival - data_start,
        "stages": stages,
        "check": figures.get("library setup time", figures.get("library hold time", 0.0)),
        "crpr": figures.get("clock reconvergence pessimism", 0.0),
        "text": block.rstrip(),
    }


def worst_by_clock(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    worst = {}
    for block in split_paths(path.read_text()):
        entry = parse_path(block)
        if entry is None:
            continue
        if entry["group"] not in worst or entry["slack"] < worst[entry["group"]]["slack"]:
            worst[entry["group"]] = entry
    if not worst:
        raise ReportError(f"{path} has no clock group")
    return worst


def picoseconds(value):
    return f"{value * 1000:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--label", required=True, help="the run's name, printed in the heading")
    parser.add_argument("--full", action="append", default=[], help="MODE:CHECK:CLOCK whose whole path is printed")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    chosen = {}
    try:
        for check, corner in CHECKS:
            for mode in MODES:
                for clock, entry in sorted(worst_by_clock(args.run / "timing" / mode / corner / f"{check}.rpt").items()):
                    rows.append((mode, check, corner, clock, entry))
                    chosen[f"{mode}:{check}:{clock}"] = entry
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")

    for name in args.full:
        if name not in chosen:
            sys.exit(f"worst_paths: no path {name}")

    out = [f"Worst path of each clock, {args.label}", "=" * (26 + len(args.label)), ""]
    out.append("Written by scripts/worst_paths.py from the sign-off run's timing reports.")
    out.append("Times in ps. Launch and capture are the clock latencies at the two registers, data is")
    out.append("the launch register's clock-to-output plus the logic, and stages counts the cells on the")
    out.append("data side.")
    out.append("")
    header = ("mode", "check", "clock", "slack", "launch", "capture", "data", "stages", "startpoint", "endpoint")
    table = [header] + [
        (mode, f"{check} {corner}", clock, picoseconds(e["slack"]), f"{e['launch'] * 1000:.1f}",
         f"{e['capture'] * 1000:.1f}", f"{e['data'] * 1000:.1f}", str(e["stages"]), e["start"], e["end"])
        for mode, check, corner, clock, e in rows
    ]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out.append(rule)
    out.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in table[1:]:
        out.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    for name in args.full:
        mode, check, clock = name.split(":")
        title = f"{mode}, {check}, {clock}"
        out += ["", title, "-" * len(title), "", "::", ""]
        out += ["   " + line if line else "" for line in chosen[name]["text"].splitlines()]
    args.output.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
