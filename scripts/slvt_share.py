#!/usr/bin/env python3
"""Count the standard cells of a netlist or DEF by threshold flavour, and check the SLVT share."""

import argparse
import re
import sys

LIMIT_PERCENT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")

# Physical-only cells and macros are left out of the count.
LEFT_OUT = {
    "macro": re.compile(r"^(fakeram|fakeregfile)"),
    "tap": re.compile(r"^TAPCELL"),
    "filler": re.compile(r"^FILLER"),
    "decap": re.compile(r"^DECAP"),
}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class CountError(Exception):
    pass


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CountError(f"expected one flat module, found {len(modules)}")
    masters = []
    for statement in modules[0][1].split(";")[1:]:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if len(words) < 2 or "(" not in statement:
            raise CountError(f"unparsed statement: {' '.join(words)[:80]}")
        masters.append(words[0].lstrip("\\"))
    return masters


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CountError("the DEF has no COMPONENTS section")
    masters = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"^\s*-\s+\S+\s+(\S+)", entry)
        if not match:
            raise CountError(f"unparsed component: {' '.join(entry.split())[:80]}")
        masters.append(match.group(1))
    if len(masters) != int(section.group(1)):
        raise CountError(f"the DEF declares {section.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
        masters = def_masters(text) if args.design.endswith(".def") else netlist_masters(text)
    except (OSError, CountError) as error:
        print(f"SLVT share FAIL: {error}")
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = {kind: 0 for kind in LEFT_OUT}
    unknown = set()
    for master in masters:
        kind = next((kind for kind, pattern in LEFT_OUT.items() if pattern.match(master)), None)
        if kind:
            left_out[kind] += 1
            continue
        match = CELL.match(master)
        if not match:
            unknown.add(master)
            continue
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if unknown or total == 0:
        names = ", ".join(sorted(unknown)[:5]) or "none"
        print(f"SLVT share FAIL: {total} standard cells counted, cells of no known flavour: {names}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    flavours = ", ".join(f"{counts[name]} {name}" for name in ("SLVT", "LVT", "RVT", "SRAM") if counts[name])
    excluded = ", ".join(f"{count} {kind}" for kind, count in left_out.items() if count) or "nothing"
    print(f"SLVT share {share:.1f}% (limit {LIMIT_PERCENT:.0f}%) of {total} standard cells "
          f"({flavours}; left out {excluded}) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
