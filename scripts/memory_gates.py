#!/usr/bin/env python3
"""Pulses at every memory clock pin against the cycles of its enable, by mode."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The 36 memory clock gates, by their place in the RTL hierarchy
GATES = [f"u_capture_{side}.u_ram[{macro}].u_wrapper.u_{port}_gate"
         for side in ("west", "east") for macro in range(8) for port in ("write", "read")]
GATES += ["u_correlator.u_replica0.u_clock_gate", "u_correlator.u_replica1.u_clock_gate",
          "u_sequencer.u_ephemeris.u_clock_gate", "u_sinr_unit.u_energy.u_clock_gate"]

MODES = ("func", "shift", "capture")
ALL_MODES = MODES + ("unknown",)
MAX_SHOWN = 30
TIMEOUT_S = 600
FIELDS = ("cycles", "enabled", "pulses", "idle_pulses", "missed", "unknown")

LINE = re.compile(r"^memory gate \S*?\bdut\.(\S+) (func|shift|capture|unknown) cycles (\d+) enabled (\d+) "
                  r"pulses (\d+) idle_pulses (\d+) missed (\d+) unknown (\d+) until ([0-9.]+)$")


def run(name, command, log, problems):
    """Run one simulation and return its counts by gate and mode, or None."""
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        problems.append(f"{name}: {error}")
        return None
    text = log.read_text(errors="replace").splitlines()
    errors = [line for line in text if "ERROR" in line or "Error" in line]
    if status != 0:
        problems.append(f"{name}: the simulator exited with {status} ({log})")
        problems.extend(f"  {line}" for line in errors[:3])
    elif "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append(f"{name}: no BENCH PASS ({log})")

    counts = {}
    for line in text:
        if not line.startswith("memory gate "):
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"{name}: unread line '{line}'")
            return None
        gate, mode = match.group(1), match.group(2)
        if gate not in GATES:
            problems.append(f"{name}: unknown gate {gate}")
            return None
        values = [int(value) for value in match.group(3, 4, 5, 6, 7, 8)]
        counts[(gate, mode)] = dict(zip(FIELDS, values), until=float(match.group(9)))

    missing = [gate for gate in GATES if any((gate, mode) not in counts for mode in ALL_MODES)]
    if missing:
        problems.append(f"{name}: no counts for {len(missing)} gates, first {missing[0]}")
        return None
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", required=True, help="simulator command of the top-level bench with the monitor")
    parser.add_argument("--test", required=True, help="simulator command of memory_gate_tb, {seed} for the seed")
    parser.add_argument("--seeds", type=int, default=32)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    runs = []
    for number, plusargs in enumerate(design["bench"]["plusargs"]):
        command = shlex.split(args.bench) + shlex.split(plusargs) + [f"+period_ns={period}"]
        runs.append((plusargs, command, logs / f"bench_{number}.log"))
    for seed in range(1, args.seeds + 1):
        for first in ("capture", "shift"):
            command = shlex.split(args.test.replace("{seed}", str(seed)))
            if first == "shift":
                command.append("+shift_first")
            runs.append((f"random start {seed}, {first} first", command, logs / f"random_{seed}_{first}.log"))

    problems = []
    total = {(gate, mode): dict.fromkeys(FIELDS, 0) for gate in GATES for mode in ALL_MODES}
    unknown_until = dict.fromkeys(ALL_MODES, 0.0)
    for name, command, log in runs:
        counts = run(name, command, log, problems)
        if counts is None:
            continue
        for key, values in counts.items():
            for field in FIELDS:
                total[key][field] += values[field]
            if values["unknown"]:
                unknown_until[key[1]] = max(unknown_until[key[1]], values["until"])

    # per gate
    print(f"{'gate':48} {'func':>15} {'shift':>15} {'capture':>15}   pulses / enabled cycles")
    for gate in GATES:
        cells = [f"{total[(gate, mode)]['pulses']}/{total[(gate, mode)]['enabled']}" for mode in MODES]
        print(f"{gate:48} {cells[0]:>15} {cells[1]:>15} {cells[2]:>15}")

    # Gates that pulsed out of turn come first, then the runs that failed.
    wrong = []
    for (gate, mode), row in total.items():
        if row["idle_pulses"] or row["missed"] or row["pulses"] != row["enabled"]:
            wrong.append(f"{gate} in {mode}: {row['pulses']} pulses in {row['enabled']} enabled cycles, "
                         f"{row['idle_pulses']} with the enable low, {row['missed']} enabled cycles without one")
    problems[:0] = wrong

    # per mode
    print(f"memory clock gates: {len(GATES)} gates, {len(design['bench']['plusargs'])} runs of the top-level bench "
          f"and {2 * args.seeds} from a random start")
    for mode in ALL_MODES:
        rows = [total[(gate, mode)] for gate in GATES]
        cycles = sum(row["cycles"] for row in rows)
        if mode == "unknown" and cycles == 0:
            continue
        enabled = sum(row["enabled"] for row in rows)
        pulses = sum(row["pulses"] for row in rows)
        idle = sum(row["idle_pulses"] for row in rows)
        unknown = sum(row["unknown"] for row in rows)
        pulsed = sum(1 for row in rows if row["enabled"] > 0)
        line = (f"{mode}: {pulsed} of {len(GATES)} gates enabled, {pulses} pulses in {enabled} enabled cycles, "
                f"{idle} pulses in {cycles - enabled - unknown} cycles with the enable low")
        if unknown:
            line += f", {unknown} cycles with the enable unknown, the last at {unknown_until[mode]:.3f} ns"
        print(line)
        if mode == "unknown":
            problems.append(f"{cycles} gate cycles with test_mode or scan_en unknown")
            continue
        never = [gate for gate, row in zip(GATES, rows) if row["enabled"] == 0]
        for gate in never:
            problems.append(f"{gate} never enabled in {mode}, so its gate is unchecked there")

    if problems:
        for problem in problems[:MAX_SHOWN]:
            print(problem)
        if len(problems) > MAX_SHOWN:
            print(f"... and {len(problems) - MAX_SHOWN} more")
        print(f"memory clock gates FAIL: {len(problems)} problems")
        return 1
    print("memory clock gates PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
