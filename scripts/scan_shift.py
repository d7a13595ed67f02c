#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and shift a pattern through each in the simulator."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops")
REPORT_FLOP = re.compile(r"^\s+(\S+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class ChainError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            raise ChainError(f"{path} has no module {top}")

        self.masters = {}
        self.pins = {}
        self.sinks = {}
        self.drivers = {}
        alias = {}
        # the first statement is the port list
        for statement in match.group(1).split(";")[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                alias[clean(assigned.group(1))] = clean(assigned.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ChainError(f"unparsed statement: {' '.join(words)[:80]}")
            name = clean(instance.group(2))
            self.masters[name] = clean(instance.group(1))
            self.pins[name] = {pin: clean(net) for pin, net in PIN.findall(instance.group(3)) if net.strip()}

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = resolve(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.resolve = resolve

    def is_scan_flop(self, name):
        return self.masters[name].startswith(("SDFH", "SDFL"))


def chain_end(netlist, chain):
    # Back from the port through any buffers to the AND gate; the chain ends on its A pin.
    net = netlist.resolve(f"scan_out[{chain}]")
    inversions = 0
    for _ in range(64):
        if net not in netlist.drivers:
            raise ChainError(f"scan_out[{chain}] has no driver")
        name, _pin = netlist.drivers[net]
        master = netlist.masters[name]
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            net = netlist.pins[name]["A"]
        elif master.startswith("AND2"):
            return netlist.pins[name]["A"], inversions
        else:
            raise ChainError(f"scan_out[{chain}] is driven by {name} ({master}), not by the AND gate")
    raise ChainError(f"scan_out[{chain}] passes more than 64 buffers")


def next_stage(netlist, net, end):
    # The next SI pin or the chain's end, searched through buffers and inverters only.
    frontier = [(net, 0)]
    found = []
    visited = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == end:
            found.append((None, inversions))
        for name, pin in netlist.sinks.get(current, []):
            master = netlist.masters[name]
            if pin == "SI" and netlist.is_scan_flop(name):
                found.append((name, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pins[name].get("Y")
                if output:
                    frontier.append((output, inversions + bool(INVERTER.match(master))))
    return found


def trace(netlist, chain):
    end, inversions = chain_end(netlist, chain)
    net = netlist.resolve(f"scan_in[{chain}]")
    flops = []
    seen = set()
    while True:
        found = next_stage(netlist, net, end)
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
            if not found:
                raise ChainError(f"chain {chain} is broken {where}, after {len(flops)} flops")
            raise ChainError(f"chain {chain} forks {where} into {len(found)} branches")
        flop, stage_inversions = found[0]
        inversions += stage_inversions
        if flop is None:
            return flops, inversions
        if flop in seen:
            raise ChainError(f"chain {chain} loops at {flop}")
        seen.add(flop)
        flops.append(flop)
        net = netlist.pins[flop].get("QN")
        if not net:
            raise ChainError(f"chain {chain}: {flop} has no QN connection")


def latency(netlist, flops, stages=0):
    # A bit is driven three quarters into a tck_scan cycle, each flop takes it
    # at the next edge of its own kind, and scan_out is read a quarter into a
    # cycle. Falling-edge flops (SDFL) can take two stages in one cycle. A
    # top's stages take the rising edge.
    offsets = [0.0] * stages
    offsets += [0.0 if netlist.masters[flop].startswith("SDFH") else 0.5 for flop in flops]
    offsets += [0.0] * stages
    time = 0.75
    for offset in offsets:
        time = math.floor(time - offset) + 1 + offset
    return math.floor(time - 0.25) + 1


def read_report(path):
    # A chain's line may be followed by its flops in shift order, one a line.
    lengths = {}
    orders = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = REPORT_LINE.match(line)
            flop = REPORT_FLOP.match(line.rstrip("\n"))
            if match:
                chain = int(match.group(1))
                lengths[chain] = int(match.group(3))
            elif flop and chain is not None:
                orders.setdefault(chain, []).append(flop.group(1).replace("\\", ""))
            else:
                raise ChainError(f"{path}: unparsed line: {line.strip()}")
    for chain, flops in orders.items():
        if len(flops) != lengths[chain]:
            raise ChainError(f"{path}: chain {chain} counts {lengths[chain]} flops and lists {len(flops)}")
    return lengths, orders


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("--top", default="auklet_rlm")
    parser.add_argument("--chains", help="chain report written by the stitch step, compared with the trace")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--log", required=True, help="simulation log to write")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--within", help="netlist of a top that holds the block; the shift runs through the top's ports")
    parser.add_argument("--instance", default="u_rlm", help="the block's instance in the top")
    parser.add_argument("--stages", type=int, default=0,
                        help="registers on tck_scan that the top adds to every chain, each way")
    args = parser.parse_args()

    command = os.environ.get("SCAN_SIM", "")
    if not command:
        print("scan shift FAIL: SCAN_SIM, the simulator command for netlists, is not set")
        return 1

    # trace
    problems = []
    plusargs = []
    lengths = {}
    try:
        netlist = Netlist(args.netlist, args.top)
        report, orders = read_report(args.chains) if args.chains else (None, {})
        if args.within:
            with open(args.within) as handle:
                if not re.search(r"^\s*%s\s+%s\s*\(" % (re.escape(args.top), re.escape(args.instance)), handle.read(), re.M):
                    raise ChainError(f"{args.within} has no instance {args.instance} of {args.top}")
    except (OSError, ChainError) as error:
        print(f"scan shift FAIL: {error}")
        return 1
    # Spare flops have their clock tied low and belong on no chain.
    spares = {name for name in netlist.masters if netlist.is_scan_flop(name) and name.startswith("spare_")}
    scan_flops = sum(1 for name in netlist.masters if netlist.is_scan_flop(name)) - len(spares)
    for chain in range(CHAINS):
        try:
            flops, inversions = trace(netlist, chain)
        except ChainError as error:
            problems.append(str(error))
            continue
        lengths[chain] = len(flops)
        problems += [f"chain {chain} passes the spare flop {flop}" for flop in flops if flop in spares]
        if report is not None and report.get(chain) != len(flops):
            problems.append(f"chain {chain} has {len(flops)} flops, the stitch report {report.get(chain)}")
        elif chain in orders and orders[chain] != flops:
            position = next(index for index, (traced, listed) in enumerate(zip(flops, orders[chain])) if traced != listed)
            problems.append(f"chain {chain} has {flops[position]} at position {position}, "
                            f"the stitch report {orders[chain][position]}")
        # The top's stages keep the polarity, as its RTL does.
        plusargs += [f"+latency{chain}={latency(netlist, flops, args.stages)}",
                     f"+invert{chain}={(len(flops) + inversions) % 2}"]
    if report is not None and set(report) != set(range(CHAINS)):
        problems.append(f"the stitch report lists chains {sorted(report)}")
    if sum(lengths.values()) != scan_flops and len(lengths) == CHAINS:
        problems.append(f"{sum(lengths.values())} of {scan_flops} scan flops are on the chains")
    if problems:
        for problem in problems:
            print(problem)
        print(f"scan shift FAIL: {len(problems)} chain faults in {args.netlist}")
        return 1

    # The bench checks the SE pin of every chained flop at each shift edge, from
    # a list that it includes.
    include = os.path.splitext(args.log)[0] + "_include"
    os.makedirs(include, exist_ok=True)
    chained = sorted(name for name in netlist.masters if netlist.is_scan_flop(name) and name not in spares)
    scope = f"dut.{args.instance}" if args.within else "dut"
    with open(os.path.join(include, "scan_enables.svh"), "w") as handle:
        handle.write(f"// SE pins of the chained flops of {args.netlist}, written by scripts/scan_shift.py\n")
        handle.write(f"localparam int ENABLE_PINS = {len(chained)};\n")
        handle.write("always @(posedge tck_scan) begin\n    enable_edges++;\n")
        for name in chained:
            handle.write(f'    if ({scope}.\\{name} .SE !== 1\'b1) enable_miss("{name}");\n')
        handle.write("end\n")

    # shift
    run = shlex.split(command) + [f"+incdir+{include}", args.netlist] + ([args.within] if args.within else [])
    run += [args.bench] + plusargs
    try:
        with open(args.log, "w") as log:
            log.write(" ".join(run) + "\n")
            log.flush()
            status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan shift FAIL: the simulation ran past {args.timeout} s, see {args.log}")
        return 1
    except OSError as error:
        print(f"scan shift FAIL: {error}")
        return 1
    with open(args.log) as log:
        lines = [line.rstrip() for line in log if line.strip()]
    summary = f"{CHAINS} chains, {scan_flops} flops, {min(lengths.values())} to {max(lengths.values())} a chain"
    if args.within:
        summary += f", {2 * args.stages} stages more in {args.within}"
    if status != 0 or not lines or lines[-1] != "BENCH PASS":
        for line in lines:
            if (line.startswith("chain ") and not line.endswith(" 0 wrong")) or line.startswith(("SE of", "scan enables")):
                print(line)
        print(f"scan shift {summary}: FAIL (exit {status}), see {args.log}")
        return 1
    print(f"scan shift {summary}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
