#!/usr/bin/env python3
"""Write simulation models of the kit's LVT and SLVT cells as wrappers of its RVT models."""

import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            body = text[match.end():text.index("endmodule", match.end())]
            ports = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [p for p in ports if p not in directions]
            if missing:
                raise ValueError(f"{path}: {name} has no direction for {', '.join(missing)}")
            cells[name] = [(p, directions[p]) for p in ports]
    return cells


def wrapper(name, ports, flavour):
    names = ", ".join(p for p, _ in ports)
    lines = [f"module {name}_ASAP7_75t_{flavour} ({names});" if ports
             else f"module {name}_ASAP7_75t_{flavour};"]
    for port, direction in ports:
        lines.append(f"    {direction} {port};")
    if ports:
        connections = ", ".join(f".{p}({p})" for p, _ in ports)
        lines.append(f"    {name}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's RVT cell models")
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    paths += [os.path.join(args.kit, "empty.v")]
    try:
        cells = read_cells(paths)
    except (OSError, ValueError) as error:
        print(f"cell models FAIL: {error}")
        return 1
    if len(cells) < 200:
        print(f"cell models FAIL: only {len(cells)} RVT cells found in {args.kit}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for flavour in ("L", "SL"):
            for name in sorted(cells):
                handle.write(wrapper(name, cells[name], flavour))
    print(f"cell models: {len(cells)} cells in LVT and SLVT written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
