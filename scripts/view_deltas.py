#!/usr/bin/env python3
"""Port arcs of two folders of the block's timing models, new less old.

For each group of ports, prints the range of (new - old) over every model
(mode and corner) found in both folders, every bit and both edges: the setup
and hold arcs at zero transitions, and clock to output at zero input
transition and a load of --load fF. The integration notes' table of the arc
changes from release 3.3 to 3.4 is this script's output.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import ViewError, liberty_cell, model_value  # noqa: E402

GROUPS = (
    ("fe_valid, fe_stream, fe_data", r"fe_(valid|stream|data)"),
    ("win_strobe", r"win_strobe"),
    ("eph_valid, eph_first, eph_data", r"eph_(valid|first|data)"),
    ("eph_ready", r"eph_ready"),
    ("rpt_ready", r"rpt_ready"),
    ("rpt_valid, rpt_data", r"rpt_(valid|data)"),
    ("ring_in_valid, ring_in_data", r"ring_in_(valid|data)"),
    ("ring_out_valid, ring_out_data", r"ring_out_(valid|data)"),
    ("rst_dsp_n, rst_smp_n, rst_ring_n", r"rst_(dsp|smp|ring)_n"),
    ("test_pulses", r"test_pulses"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
)

ARCS = (
    ("setup", "setup_rising", "constraint", False),
    ("hold", "hold_rising", "constraint", False),
    ("clock to output", "rising_edge", "cell", True),
)


def arcs(path, top, load):
    """{(arc, pin, edge): value in ps} of one model."""
    templates, pins, _ = liberty_cell(path, top)
    values = {}
    for pin, body in pins.items():
        for arc, timing_type, table, loaded in ARCS:
            for edge in ("rise", "fall"):
                value = model_value(templates, body, timing_type, f"{table}_{edge}" if loaded else f"{edge}_{table}",
                                    load if loaded else 0.0)
                if value is not None:
                    values[(arc, pin, edge)] = value
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="folder of the old models")
    parser.add_argument("--new", required=True, help="folder of the new models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    args = parser.parse_args()

    models = sorted(os.path.basename(path) for path in glob.glob(os.path.join(args.new, f"{args.top}_*_*.lib")))
    if not models:
        print(f"view deltas FAIL: no models {args.top}_MODE_CORNER.lib in {args.new}")
        return 1
    ranges = {}
    try:
        for model in models:
            old_path = os.path.join(args.old, model)
            if not os.path.exists(old_path):
                print(f"view deltas FAIL: {model} is not in {args.old}")
                return 1
            old = arcs(old_path, args.top, args.load)
            new = arcs(os.path.join(args.new, model), args.top, args.load)
            if set(old) != set(new):
                print(f"view deltas FAIL: {model} has other arcs in the two folders: "
                      f"{sorted(set(old) ^ set(new))[:4]}")
                return 1
            for (arc, pin, edge), value in new.items():
                group = next((label for label, pattern in GROUPS if re.fullmatch(rf"{pattern}(\[\d+\])?", pin)), None)
                if group is None:
                    continue
                delta = value - old[(arc, pin, edge)]
                low, high = ranges.get((group, arc), (delta, delta))
                ranges[(group, arc)] = (min(low, delta), max(high, delta))
    except ViewError as error:
        print(f"view deltas FAIL: {error}")
        return 1

    print(f"models: {' '.join(model[len(args.top) + 1:-4] for model in models)}")
    width = max(len(label) for label, _ in GROUPS)
    print(f"{'ports':{width}} " + " ".join(f"{arc:>16}" for arc, _, _, _ in ARCS))
    for label, _ in GROUPS:
        cells = []
        for arc, _, _, _ in ARCS:
            found = ranges.get((label, arc))
            cells.append("" if found is None else f"{found[0]:+.1f} to {found[1]:+.1f}")
        print(f"{label:{width}} " + " ".join(f"{cell:>16}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
