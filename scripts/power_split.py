#!/usr/bin/env python3
"""Split a sign-off run's workload power into memories, the memories' allowance and standard cells, and give each memory's power beside the duty of its clock gates."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PARTS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


class SplitError(Exception):
    pass


def macro_counts(def_path):
    counts = {}
    in_components = False
    for line in def_path.read_text().splitlines():
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not in_components:
        raise SplitError(f"{def_path} has no COMPONENTS section")
    return counts


def split(report, allowance_mw, counts):
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw",) + PARTS if name not in figures]
    if missing:
        raise SplitError("the run gives no " + ", ".join(missing))
    value = {name: float(figures[name]) for name in ("power_mw",) + PARTS}
    allowance = sum(mw * counts.get(name, 0) for name, mw in allowance_mw.items())
    if any(counts.get(name, 0) == 0 for name in allowance_mw):
        raise SplitError("a memory named in power.macro_mw is not in the layout")
    memories = value["macro_power_mw"] - allowance
    if memories < 0:
        raise SplitError(f"macro power {value['macro_power_mw']:.1f} mW is below the allowance {allowance:.1f} mW")
    cells = value["clock_power_mw"] + value["sequential_power_mw"] + value["combinational_power_mw"]
    if abs(cells + value["macro_power_mw"] - value["power_mw"]) > 0.05:
        raise SplitError(f"the parts add to {cells + value['macro_power_mw']:.2f} mW, not the total {value['power_mw']:.2f} mW")
    return [
        ("memories, typical Liberty", memories),
        ("memory allowance of the specification", allowance),
        ("standard cells, clock", value["clock_power_mw"]),
        ("standard cells, sequential", value["sequential_power_mw"]),
        ("standard cells, combinational", value["combinational_power_mw"]),
        ("standard cells together", cells),
        ("total", value["power_mw"]),
    ]


GATE_LINE = re.compile(r"^memory gate \S*?\.(u_\S+)\.(u_\w+_gate|u_clock_gate) func cycles (\d+) enabled (\d+) ")


def gate_duties(log_path):
    duties = {}
    for line in log_path.read_text().splitlines():
        match = GATE_LINE.match(line)
        if match:
            owner, gate, cycles, enabled = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if cycles == 0:
                raise SplitError(f"{log_path}: {owner}.{gate} saw no cycle in func")
            duties.setdefault(owner, {})[gate] = enabled / cycles
    if not duties:
        raise SplitError(f"{log_path} has no memory gate counts")
    return duties


def memory_rows(instances_path, duties):
    rows = []
    lines = instances_path.read_text().splitlines()
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        raise SplitError(f"{instances_path} has no instance, cell and total_w columns")
    total = header.index("total_w")
    for line in lines[1:]:
        fields = line.split("\t")
        if not fields[0].endswith(".u_macro"):
            continue
        owner = fields[0][: -len(".u_macro")]
        if owner not in duties:
            raise SplitError(f"no gate counts for the memory {fields[0]}")
        gates = ", ".join(f"{gate.removeprefix('u_').removesuffix('_gate').replace('clock', 'chip')} "
                          f"{100 * duty:.2f} %" for gate, duty in sorted(duties[owner].items()))
        rows.append((fields[0], fields[1], 1000 * float(fields[total]), gates))
    if len(rows) != len(duties):
        raise SplitError(f"{len(rows)} memories in {instances_path}, {len(duties)} with gate counts")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/signoff/auklet_rlm/report.json")
    parser.add_argument("--limits", default="signoff/auklet_rlm.limits.toml")
    parser.add_argument("--def", dest="def_path", default="build/flow/finish/auklet_rlm.def")
    parser.add_argument("--instances", help="power/instances.tsv of the same run")
    parser.add_argument("--duty", help="the memory gate check's log of the workload run")
    args = parser.parse_args()
    try:
        report = json.loads(Path(args.report).read_text())
        allowance_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw")
        if not allowance_mw:
            raise SplitError(f"{args.limits} has no [power.macro_mw] table")
        rows = split(report, allowance_mw, macro_counts(Path(args.def_path)))
        memories = []
        if args.instances or args.duty:
            if not (args.instances and args.duty):
                raise SplitError("--instances and --duty go together")
            memories = memory_rows(Path(args.instances), gate_duties(Path(args.duty)))
    except (OSError, ValueError, SplitError) as error:
        print(f"power split: {error}\nFAIL power split")
        return 1
    for label, mw in rows:
        print(f"{label:40s} {mw:7.1f} mW")
    if memories:
        print(f"\n{'memory':44s} {'cell':20s} {'Liberty (mW)':>12s}  enable duty in the workload")
        for name, cell, mw, gates in memories:
            print(f"{name:44s} {cell:20s} {mw:12.3f}  {gates}")
    print("PASS power split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
