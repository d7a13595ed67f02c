#!/usr/bin/env python3
"""Count the timing-check violations of a timed gate-level run by class."""

import argparse
import bisect
import collections
import re
import sys

# The report is in the run's precision, which the timed runs set to 1 fs.
FS_PER_NS = 1.0e6
COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
CHECKS = {
    "$setup": "setup",
    "$hold": "hold",
    "$setuphold": "setup/hold",
    "$recovery": "recovery/removal",
    "$removal": "recovery/removal",
    "$recrem": "recovery/removal",
    "$width": "width",
    "$period": "period",
    "$skew": "skew",
    "$nochange": "nochange",
}
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|R|SL)$")
PHASE = re.compile(r"^phase (\d+(?:\.\d+)?) ps: (\S.*)$")

# SDF timing checks, by the report's name of the check
SDF_CHECKS = {
    "SETUP": ["setup"],
    "HOLD": ["hold"],
    "SETUPHOLD": ["setup", "hold"],
    "RECOVERY": ["recovery/removal"],
    "REMOVAL": ["recovery/removal"],
    "RECREM": ["recovery/removal", "recovery/removal"],
    "WIDTH": ["width"],
    "PERIOD": ["period"],
}
SDF_ENTRY = re.compile(r"\((\w+) (?:\(COND \S+ )?\(?(?:(?:posedge|negedge) )?([\w\[\]]+)\)?")
SDF_VALUE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
# An SDF value has two decimals in ps, and the report gives it in fs.
LIMIT_TOLERANCE_PS = 0.006

# A synchronizer's first stage samples another clock, which is its job. The
# data of a handshake receiver is qualified only while the handshake runs
# from reset: not in a capture, where both fast clocks pulse with no fixed
# phase, nor at the return to func, where it holds the scan state until the
# resets have passed their synchronizers.
FIRST_STAGE = re.compile(r"\.u_\w+_(?:sync|reset)\.stage\[0\]")
CROSSING_DATA = re.compile(r"\.(?:u_\w+_rx|u_event)\.data\[")


class ReadError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReadError(str(error))


# phases that the bench logs as each one starts, in ns
def read_phases(path):
    phases = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("phase "):
            continue
        match = PHASE.match(line)
        if not match:
            raise ReadError(f"{path}:{number}: unparsed phase line: {line}")
        phases.append((float(match.group(1)) / 1000.0, match.group(2)))
    if not phases:
        raise ReadError(f"{path} has no phase lines")
    phases.sort(key=lambda phase: phase[0])
    if phases[0][0] != 0.0:
        raise ReadError(f"{path}: the first phase starts at {phases[0][0]} ns, not at 0")
    return phases


# A register's unit is the leading instances of its flattened name, at most
# two, with generate indices folded together.
def unit_of(instance):
    units = []
    for part in instance.split("."):
        if not re.match(r"[ug]_", part) or len(units) == 2:
            break
        units.append(re.sub(r"\[\d+\]", "[*]", part))
    return ".".join(units) if units else "top level"


def read_report(path, scope):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReadError(f"{path}: the first line is not the header {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != len(COLUMNS) or fields[3] not in CHECKS or not re.fullmatch(r"\d+", fields[0])
                or not all(re.fullmatch(r"-?\d+", field) for field in fields[4:])):
            raise ReadError(f"{path}:{number}: unparsed row: {line}")
        instance = fields[1].strip().replace("\\", "")
        if not instance.startswith(scope + "."):
            raise ReadError(f"{path}:{number}: {instance} is not inside {scope}")
        instance = instance[len(scope) + 1:]
        rows.append((int(fields[0]) / FS_PER_NS, instance, KIT_SUFFIX.sub("", fields[2]), CHECKS[fields[3]],
                     int(fields[6]) / 1000.0))
    return rows


# The limits of every timing check of the given instances, as
# {instance: [(check, data pin, limit in ps)]}, from the SDF's minimum or
# maximum values.
def read_limits(path, instances, delays):
    column = {"min": 0, "max": 2}[delays]
    limits = {instance: [] for instance in instances}
    current = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if line.startswith("(INSTANCE"):
                    name = line[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                    current = name if name in limits else None
                    continue
                if current is None or not line.startswith("(") or line.split(" ")[0][1:] not in SDF_CHECKS:
                    continue
                match = SDF_ENTRY.match(line)
                if not match:
                    raise ReadError(f"{path}:{number}: unparsed timing check: {line}")
                pin = match.group(2)
                values = SDF_VALUE.findall(line)
                if not values:
                    raise ReadError(f"{path}:{number}: no values in timing check: {line}")
                for check, value in zip(SDF_CHECKS[match.group(1)], values):
                    if value[column]:
                        limits[current].append((check, pin, float(value[column])))
    except OSError as error:
        raise ReadError(str(error))
    return limits


# The pin of a violation is the one whose limit the report gives. Two pins
# can share a limit, and then both are named.
def pin_of(limits, instance, check, limit):
    pins = sorted({pin for other, pin, value in limits.get(instance, [])
                   if other == check and abs(value - limit) < LIMIT_TOLERANCE_PS})
    if not pins:
        raise ReadError(f"no {check} limit of {limit:.3f} ps on {instance} in the SDF")
    return " or ".join(pins)


def cause_of(phase, instance, pin):
    if pin == "SE":
        return "scan enable"
    if "SE" in pin.split(" or "):
        return "scan enable or another pin"
    if pin == "D" and FIRST_STAGE.search("." + instance):
        return "synchronizer first stage"
    if pin == "D" and CROSSING_DATA.search("." + instance) and phase == "capture":
        return "handshake data in a capture"
    if pin == "D" and CROSSING_DATA.search("." + instance) and phase == "return to func":
        return "handshake data before the reset"
    return "other"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{heading:{width}}" for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the simulator's report of every violation")
    parser.add_argument("--log", required=True, help="the run's log, with the bench's phase lines")
    parser.add_argument("--violations", required=True, help="the count that the run's own summary gives")
    parser.add_argument("--scope", required=True, help="instance of the design in the bench")
    parser.add_argument("--sdf", required=True, help="the SDF of the run, for the pin of each check")
    parser.add_argument("--delays", required=True, choices=["min", "max"], help="the SDF values that the run took")
    parser.add_argument("--corner", default="", help="label of the run")
    args = parser.parse_args()
    label = f"timing checks {args.corner}".rstrip()

    try:
        if not re.fullmatch(r"\d+", args.violations):
            raise ReadError(f"no violation count in the run's summary (got '{args.violations}')")
        phases = read_phases(args.log)
        rows = read_report(args.report, args.scope)
        if len(rows) != int(args.violations):
            raise ReadError(f"{args.report} holds {len(rows)} violations, the run's summary {args.violations}")
        limits = read_limits(args.sdf, {row[1] for row in rows}, args.delays)
        rows = [(time, instance, cell, check, pin_of(limits, instance, check, limit))
                for time, instance, cell, check, limit in rows]
    except ReadError as error:
        print(f"{label} FAIL: {error}", file=sys.stderr)
        return 1

    # Each violation belongs to the last phase that started at or before it.
    starts = [start for start, name in phases]
    order = list(dict.fromkeys(name for start, name in phases))
    classes = collections.defaultdict(list)
    causes = collections.Counter()
    for time, instance, cell, check, pin in rows:
        index = bisect.bisect_right(starts, time) - 1
        start, name = phases[index]
        cause = cause_of(name, instance, pin)
        causes[(cause, name)] += 1
        classes[(name, cause, check, pin, cell, unit_of(instance))].append((time, time - start, index, instance))

    print(f"{label}: {len(rows)} violations on {len({row[1] for row in rows})} instances, "
          f"{len(classes)} classes, {len(phases)} phases")
    print()
    by_phase = collections.Counter()
    for (name, *rest), found in classes.items():
        by_phase[name] += len(found)
    print(table(["phase", "starts", "violations"],
                [[name, sum(1 for start, other in phases if other == name), by_phase[name]] for name in order]))
    print()
    if causes:
        print(table(["cause", "phase", "violations"],
                    [[cause, name, count] for (cause, name), count
                     in sorted(causes.items(), key=lambda item: (item[0][0], order.index(item[0][1])))]))
        print()
    listed = []
    for key in sorted(classes, key=lambda key: (order.index(key[0]), -len(classes[key]), key)):
        found = classes[key]
        offsets = [offset for time, offset, index, instance in found]
        listed.append([*key, len(found), len({instance for *rest, instance in found}),
                       len({index for time, offset, index, instance in found}),
                       f"{min(offsets):.2f} to {max(offsets):.2f}",
                       f"{min(time for time, *rest in found):.2f}"])
    print(table(["phase", "cause", "check", "pin", "cell", "unit", "violations", "instances", "in phases",
                 "after start (ns)", "first (ns)"], listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
