#!/usr/bin/env python3
"""Split a sign-off run's workload power into memories, the memories' allowance and standard cells."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/signoff/auklet_rlm/report.json")
    parser.add_argument("--limits", default="signoff/auklet_rlm.limits.toml")
    parser.add_argument("--def", dest="def_path", default="build/flow/finish/auklet_rlm.def")
    args = parser.parse_args()
    try:
        report = json.loads(Path(args.report).read_text())
        allowance_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw")
        if not allowance_mw:
            raise SplitError(f"{args.limits} has no [power.macro_mw] table")
        rows = split(report, allowance_mw, macro_counts(Path(args.def_path)))
    except (OSError, ValueError, SplitError) as error:
        print(f"power split: {error}\nFAIL power split")
        return 1
    for label, mw in rows:
        print(f"{label:40s} {mw:7.1f} mW")
    print("PASS power split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
