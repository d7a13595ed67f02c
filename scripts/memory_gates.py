#!/usr/bin/env python3
"""Pulses at every memory clock pin against the cycles of its enable, by mode."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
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

# In a netlist the wrappers are flattened, but the gate cells and the macros
# keep their hierarchical names: each gate's clock pin and its macro's clock
# and enable pins, by the gate's last name
MACRO_PINS = {"u_write_gate": ("wclk", "wen_in"), "u_read_gate": ("rclk", "ren_in"),
              "u_clock_gate": ("clk", "ce_in")}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)

LINE = re.compile(r"^memory gate \S*?\bdut\.(\S+) (func|shift|capture|unknown) cycles (\d+) enabled (\d+) "
                  r"pulses (\d+) idle_pulses (\d+) missed (\d+) unknown (\d+) until ([0-9.]+)$")


def macro_of(gate):
    """The macro instance, clock pin and enable pin behind one gate."""
    scope, _, last = gate.rpartition(".")
    clock, enable = MACRO_PINS[last]
    return f"{scope}.u_macro", clock, enable


def read_instances(netlist, names):
    """Cell name and pin connections of the named instances of a flat netlist."""
    found = {}
    for statement in netlist.read_text().split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        name = match.group(2).lstrip("\\")
        if name in names:
            found[name] = (match.group(1), dict(PIN.findall(match.group(3))))
    return found


def write_pin_monitors(netlist, output):
    """Write a monitor of every gate's macro pins, bound into the netlist's top."""
    wanted = {f"{gate}.u_cell" for gate in GATES} | {macro_of(gate)[0] for gate in GATES}
    instances = read_instances(netlist, wanted)
    problems = []
    lines = [f"// Written by scripts/memory_gates.py from {netlist}", "module memory_gate_pins;", ""]
    for number, gate in enumerate(GATES):
        macro, clock, enable = macro_of(gate)
        cell = instances.get(f"{gate}.u_cell")
        if cell is None or not cell[0].startswith("ICG") or "CLK" not in cell[1]:
            problems.append(f"no clock gate cell {gate}.u_cell in {netlist}")
            continue
        if macro not in instances or not {clock, enable} <= instances[macro][1].keys():
            problems.append(f"no macro {macro} with pins {clock} and {enable} in {netlist}")
            continue
        lines += [f'    memory_gate_monitor #(.GATE("{gate}"), .LEVELS(2)) u_pins_{number} (',
                  f"        .clock       (\\{gate}.u_cell .CLK),",
                  f"        .enable      (\\{macro} .{enable}),",
                  f"        .gated_clock (\\{macro} .{clock})",
                  "    );", ""]
    lines += ["endmodule", "", "bind auklet_rlm memory_gate_pins u_memory_gate_pins ();"]
    output.write_text("\n".join(lines) + "\n")
    return problems


def run(name, command, log, timeout, problems):
    """Run one simulation and return its counts by gate and mode, or None."""
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        problems.append(f"{name}: no end within {timeout} s ({log})")
        return None
    except OSError as error:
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
    parser.add_argument("--test", help="simulator command of memory_gate_tb, {seed} for the seed")
    parser.add_argument("--seeds", type=int, default=32)
    parser.add_argument("--netlist", type=Path, help="flat netlist in the bench command: its monitors are written "
                        "from its names, and only the bench runs, in func and capture")
    parser.add_argument("--runs", help="numbers of the bench's runs to make, such as 0,4,11 (default all)")
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds for one simulation")
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()
    if args.netlist is None and args.test is None:
        parser.error("the RTL check needs --test")

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    plusargs_list = design["bench"]["plusargs"]
    chosen = range(len(plusargs_list))
    if args.runs:
        chosen = sorted({int(number) for number in args.runs.split(",")})
        if chosen[0] < 0 or chosen[-1] >= len(plusargs_list):
            print(f"memory clock gates FAIL: --runs {args.runs} outside the bench's {len(plusargs_list)} runs")
            return 1

    bench = shlex.split(args.bench)
    seeds = args.seeds
    modes = MODES
    if args.netlist is not None:
        pins = logs / "memory_gate_pins.sv"
        problems = write_pin_monitors(args.netlist, pins) if args.netlist.is_file() else [f"no netlist {args.netlist}"]
        if problems:
            print("\n".join(problems))
            print(f"memory clock gates FAIL: {len(problems)} problems")
            return 1
        bench.insert(bench.index("--top"), str(pins))
        seeds = 0
        modes = ("func", "capture")

    runs = []
    for number in chosen:
        plusargs = plusargs_list[number]
        command = bench + shlex.split(plusargs) + [f"+period_ns={period}"]
        runs.append((plusargs, command, logs / f"bench_{number}.log"))
    for seed in range(1, seeds + 1):
        for first in ("capture", "shift"):
            command = shlex.split(args.test.replace("{seed}", str(seed)))
            if first == "shift":
                command.append("+shift_first")
            runs.append((f"random start {seed}, {first} first", command, logs / f"random_{seed}_{first}.log"))

    found = [[] for _ in runs]
    seconds = [0.0 for _ in runs]

    def timed_run(index):
        start = time.monotonic()
        counts = run(*runs[index], args.timeout, found[index])
        seconds[index] = time.monotonic() - start
        return counts

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        counted = list(pool.map(timed_run, range(len(runs))))

    problems = []
    total = {(gate, mode): dict.fromkeys(FIELDS, 0) for gate in GATES for mode in ALL_MODES}
    unknown_until = dict.fromkeys(ALL_MODES, 0.0)
    for (name, _, log), run_problems, counts, wall in zip(runs, found, counted, seconds):
        if name.startswith("+"):
            print(f"{'fail' if run_problems else 'pass'} {name} ({wall:.0f} s, {log.name})")
        problems.extend(run_problems)
        if counts is None:
            continue
        if name.startswith("+") and "+test=capture" not in name and any(counts[(gate, mode)]["cycles"]
                                               for gate in GATES for mode in ("shift", "capture")):
            problems.append(f"{name}: cycles out of func mode in a functional run")
        for key, values in counts.items():
            for field in FIELDS:
                total[key][field] += values[field]
            if values["unknown"]:
                unknown_until[key[1]] = max(unknown_until[key[1]], values["until"])

    # per gate
    print(f"{'gate':48}" + "".join(f" {mode:>15}" for mode in modes) + "   pulses / enabled cycles")
    for gate in GATES:
        cells = [f"{total[(gate, mode)]['pulses']}/{total[(gate, mode)]['enabled']}" for mode in modes]
        print(f"{gate:48}" + "".join(f" {cell:>15}" for cell in cells))

    # Gates that pulsed out of turn come first, then the runs that failed.
    wrong = []
    for (gate, mode), row in total.items():
        if row["idle_pulses"] or row["missed"] or row["pulses"] != row["enabled"]:
            wrong.append(f"{gate} in {mode}: {row['pulses']} pulses in {row['enabled']} enabled cycles, "
                         f"{row['idle_pulses']} with the enable low, {row['missed']} enabled cycles without one")
    problems[:0] = wrong

    # per mode
    source = f"the netlist {args.netlist}" if args.netlist is not None else "the RTL"
    print(f"memory clock gates on {source}: {len(GATES)} gates, {len(chosen)} runs of the top-level bench "
          f"and {2 * seeds} from a random start")
    for mode in ALL_MODES:
        if mode not in modes + ("unknown",):
            continue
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
        # The capture run finds every enable low, so on a netlist capture
        # shows only that no gate passes a pulse with its enable low.
        if args.netlist is not None and mode == "capture":
            never = [gate for gate, row in zip(GATES, rows) if row["cycles"] == 0]
            problems.extend(f"{gate} has no capture cycle, so its gate is unchecked there" for gate in never)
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
