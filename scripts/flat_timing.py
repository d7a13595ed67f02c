#!/usr/bin/env python3
"""Flat timing of the trial top against the block's timing models.

Reads the tables that scripts/flat_timing.tcl writes, one for each mode,
corner and view, and judges them. Also makes the faulty model copy that the
check must be seen to fail on.
"""

import argparse
import re
import sys
from pathlib import Path

BAR_PS = 5.0
SKEW_LIMIT_PS = 80.0
CLOCKED_GROUPS = ("fe_", "win_", "eph_", "rpt_", "ring_")
GROUPS = CLOCKED_GROUPS + ("rst_", "test_pulses", "scan_in", "scan_out", "constants")

# Each domain is one of the block's trees with the neighbour that exchanges
# data with it, both behind their own mode mux, and the clock that the mode
# puts on them.
DOMAINS = {
    "dsp": ("u_rlm/u_clock_control.u_dsp_controller.u_mode_mux.u_cell",
            "u_host.u_controller.u_mode_mux.u_cell"),
    "smp": ("u_rlm/u_clock_control.u_smp_controller.u_mode_mux.u_cell",
            "u_front_end.u_controller.u_mode_mux.u_cell"),
    "ring": ("u_rlm/u_clock_control.u_ring_mux.u_cell",
             "u_ring.u_mux.u_cell"),
}
DOMAIN_CLOCKS = {
    "func": {"dsp": "clk_dsp", "smp": "clk_smp", "ring": "clk_ring"},
    "shift": {"dsp": "tck_scan", "smp": "tck_scan", "ring": "tck_scan"},
    "capture": {"dsp": "clk_dsp", "smp": "clk_smp", "ring": "tck_scan"},
}


def group_of(port):
    if port in ("scan_en", "test_mode"):
        return "constants"
    for group in GROUPS:
        if port.startswith(group):
            return group
    raise ValueError(f"port {port} belongs to no group")


def slack(text):
    return None if text == "none" else float(text)


class Session:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.worst = {}
        self.violations = {}
        self.parasitics = {}
        self.references = {}
        self.sinks = []
        self.header = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            if kind == "session":
                self.header = tuple(fields[1:4])
            elif kind == "parasitics":
                self.parasitics[fields[1]] = fields[2]
            elif kind == "reference" and len(fields) == 3:
                self.references[fields[1]] = fields[2]
            elif kind == "worst":
                self.worst[fields[1]] = (slack(fields[2]), fields[3:])
            elif kind == "violations":
                self.violations[fields[1]] = int(fields[2])
            elif kind == "port" and len(fields) == 11:
                self.ports[fields[1]] = {
                    "direction": fields[2],
                    "setup": (slack(fields[3]), fields[4], fields[5], fields[6]),
                    "hold": (slack(fields[7]), fields[8], fields[9], fields[10]),
                }
            elif kind == "sink" and len(fields) == 5:
                self.sinks.append((fields[1], fields[2], fields[3], float(fields[4])))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if self.header is None or set(self.worst) != {"setup", "hold"}:
            raise ValueError(f"{path}: incomplete table")


def judge_session(mode, corner, flat, model, misses, lines):
    lines.append(f"{mode} {corner}")
    for view, session in (("flat", flat), ("model", model)):
        if session.parasitics.get("top") in (None, "none"):
            misses.append(f"{mode} {corner} {view}: the top has no parasitics")
        for check in ("setup", "hold"):
            worst, where = session.worst[check]
            count = session.violations[check]
            shown = "no path" if worst is None else f"{worst:+.1f} ps ({' to '.join(where)})"
            lines.append(f"  {view:5s} worst {check:5s} {shown}, {count} failing endpoints")
            if worst is not None and worst < 0:
                misses.append(f"{mode} {corner} {view}: {check} slack {worst:+.1f} ps, {count} failing endpoints")

    if set(flat.ports) != set(model.ports):
        misses.append(f"{mode} {corner}: the views give different block pins")
    for port in sorted(model.ports):
        group = group_of(port)
        for check in ("setup", "hold"):
            model_slack, _, _, model_kind = model.ports[port][check]
            flat_slack, _, _, flat_kind = flat.ports.get(port, {}).get(check, (None, "-", "-", "-"))
            if group == "constants":
                if model_slack is not None or flat_slack is not None:
                    misses.append(f"{mode} {corner}: {port} is held constant but has a {check} path")
                continue
            if model_slack is None:
                continue
            if flat_slack is None:
                misses.append(f"{mode} {corner}: {port} {check} is timed by the model ({model_slack:+.1f} ps) "
                              "and not flat")
                continue
            if model_kind != flat_kind:
                misses.append(f"{mode} {corner}: {port} {check} is {model_kind} by the model and {flat_kind} flat")
            if group in CLOCKED_GROUPS and model_kind == "clocked" and model_slack - flat_slack > BAR_PS:
                misses.append(f"{mode} {corner}: {port} {check} model slack {model_slack:+.1f} ps is "
                              f"{model_slack - flat_slack:.1f} ps above the flat {flat_slack:+.1f} ps")


def pessimism(sessions, lines):
    lines.append("")
    lines.append("Model pessimism, flat slack minus model slack (ps), worst and best pin of each group")
    lines.append(f"  {'mode':8s} {'corner':6s} {'group':12s} {'setup':>17s} {'hold':>17s} pins")
    for (mode, corner), (flat, model) in sessions.items():
        for group in GROUPS[:-1]:
            cells = []
            pins = 0
            for check in ("setup", "hold"):
                gaps = []
                for port, timing in model.ports.items():
                    if group_of(port) != group or port not in flat.ports:
                        continue
                    model_slack = timing[check][0]
                    flat_slack = flat.ports[port][check][0]
                    if model_slack is not None and flat_slack is not None:
                        gaps.append(flat_slack - model_slack)
                pins = max(pins, len(gaps))
                cells.append(f"{min(gaps):+7.1f} .. {max(gaps):+6.1f}" if gaps else f"{'-':>17s}")
            if pins:
                lines.append(f"  {mode:8s} {corner:6s} {group:12s} {cells[0]:>17s} {cells[1]:>17s} {pins}")


def clocks(sessions, misses, lines):
    lines.append("")
    lines.append("Clock arrival flat (ps): each domain is a tree of the block with its neighbour")
    lines.append(f"  {'mode':8s} {'corner':6s} {'domain':6s} {'clock':9s} {'block':>15s} {'neighbour':>15s} "
                 f"{'skew':>6s}  result")
    for (mode, corner), (flat, _) in sessions.items():
        by_root = {}
        for pin, root, clock, time in flat.sinks:
            by_root.setdefault((root, clock), []).append(time)
        for domain, (block_root, neighbour_root) in DOMAINS.items():
            clock = DOMAIN_CLOCKS[mode][domain]
            block = by_root.get((block_root, clock), [])
            neighbour = by_root.get((neighbour_root, clock), [])
            if not block or not neighbour:
                misses.append(f"{mode} {corner}: no arrival of {clock} at the {domain} domain's "
                              f"{'block' if not block else 'neighbour'} registers")
                continue
            times = block + neighbour
            skew = max(times) - min(times)
            result = "PASS" if skew <= SKEW_LIMIT_PS else "FAIL"
            if result == "FAIL":
                misses.append(f"{mode} {corner}: {domain} domain skew {skew:.1f} ps on {clock}")
            lines.append(f"  {mode:8s} {corner:6s} {domain:6s} {clock:9s} "
                         f"{min(block):6.1f} .. {max(block):6.1f} {min(neighbour):6.1f} .. {max(neighbour):6.1f} "
                         f"{skew:6.1f}  {result}")
        scan = [time for pin, root, clock, time in flat.sinks
                if root == "port:tck_scan" and pin.startswith("u_scan.") and clock == "tck_scan"]
        if scan:
            lines.append(f"  {mode:8s} {corner:6s} {'scan':6s} {'tck_scan':9s} {'-':>15s} "
                         f"{min(scan):6.1f} .. {max(scan):6.1f} {'-':>6s}  not judged (scan pipeline)")
    lines.append("  The block column is the insertion from the top's clock pins to the block's registers and memories.")


# Parasitics of both levels in one file
#
# Read with read_spef -path, the block's port nets stay apart from the top's
# nets across the block's pins, and the timer then lumps their capacitance
# and drops their resistance (it warns that the loads are not joined to
# their drivers). So each net that crosses a pin of the block is written as
# one net, named as at the top, with the top's node at the block's pin and
# the block's port node made one internal node. Every other name of the
# block is taken under the instance.

SPEF_UNITS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef_head(lines):
    """Header lines, and the index of the name map or port section."""
    head = []
    for index, line in enumerate(lines):
        if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
            return head, index
        head.append(line)
    raise ValueError("no name map, ports or nets")


def spef_sections(lines, start):
    """Name map, the other lines before the first net, and the nets as lists of lines."""
    names = {}
    before = []
    nets = []
    index = start
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        line = lines[index]
        match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
        if match:
            names[int(match.group(1))] = match.group(2)
        elif line.strip() and not line.startswith("*NAME_MAP"):
            before.append(line)
        index += 1
    net = None
    for line in lines[index:]:
        if line.startswith("*D_NET"):
            net = [line]
            nets.append(net)
        elif net is not None:
            net.append(line)
            if line.startswith("*END"):
                net = None
    return names, before, nets


def net_parts(net):
    """Name, total capacitance, connections, capacitors and resistors of a D_NET."""
    _, name, total = net[0].split()[:3]
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in net[1:]:
        word = line.split()[0] if line.split() else ""
        if word in parts:
            section = word
        elif word == "*END":
            break
        elif word and section:
            parts[section].append(line.split())
    return name, float(total), parts["*CONN"], parts["*CAP"], parts["*RES"]


def stitch_spef(top_path, block_path, instance, output):
    top_lines = Path(top_path).read_text().splitlines()
    block_lines = Path(block_path).read_text().splitlines()
    top_head, top_start = read_spef_head(top_lines)
    block_head, block_start = read_spef_head(block_lines)
    for key in SPEF_UNITS:
        top_unit = [line for line in top_head if line.startswith(key)]
        block_unit = [line for line in block_head if line.startswith(key)]
        if top_unit != block_unit:
            raise ValueError(f"the files differ in {key}: {top_unit} and {block_unit}")
    divider = next(line.split()[1] for line in top_head if line.startswith("*DIVIDER"))
    top_names, top_before, top_nets = spef_sections(top_lines, top_start)
    block_names, _, block_nets = spef_sections(block_lines, block_start)
    offset = max(top_names, default=0)

    def top_resolve(token):
        if token.startswith("*") and token[1:].isdigit():
            return unescape(top_names[int(token[1:])])
        return unescape(token)

    def block_resolve(token):
        if token.startswith("*") and token[1:].isdigit():
            return unescape(block_names[int(token[1:])])
        return unescape(token)

    # the top's nets at the block's pins, and the block's port nets
    crossing = {}
    for number, net in enumerate(top_nets):
        name, _, connections, _, _ = net_parts(net)
        for connection in connections:
            if connection[0] == "*I":
                owner, _, pin = connection[1].rpartition(":")
                if top_resolve(owner) == instance:
                    crossing[unescape(pin)] = (number, name)
    port_nets = {}
    for number, net in enumerate(block_nets):
        for line in net[1:]:
            if line.startswith("*CAP"):
                break
            if line.startswith("*P "):
                port_nets[block_resolve(line.split()[1])] = (number, net[0].split()[1])
    missing = sorted(set(port_nets) - set(crossing))
    if missing:
        raise ValueError(f"{top_path} has no net at {instance}'s pins {', '.join(missing[:5])}"
                         f"{' and more' if len(missing) > 5 else ''}")

    # node names: the block's under the instance, its port nets' in the top's net
    merged_into = {}
    junctions = {}
    for pin, (block_number, block_name) in port_nets.items():
        top_number, top_name = crossing[pin]
        merged_into[block_name] = top_name
        junctions[pin] = f"{top_name}:{300000 + len(junctions)}"

    def block_net(token):
        if token.startswith("*") and token[1:].isdigit():
            return f"*{int(token[1:]) + offset}"
        return f"{instance}{divider}{token}"

    def block_node(token):
        owner, colon, suffix = token.partition(":")
        if not colon:
            port = block_resolve(token)
            if port in junctions:
                return junctions[port]
            raise ValueError(f"{block_path}: node {token} is neither a pin nor a port")
        if owner in merged_into:
            return f"{merged_into[owner]}:{100000 + int(suffix)}"
        return f"{block_net(owner)}:{suffix}"

    def top_node(token):
        owner, colon, pin = token.partition(":")
        if colon and top_resolve(owner) == instance:
            return junctions[unescape(pin)]
        return token

    def element(fields, rename):
        nodes = [rename(field) for field in fields[1:-1]]
        return nodes + [fields[-1]]

    with open(output, "w") as out:
        out.write("\n".join(top_head) + "\n")
        out.write("*NAME_MAP\n")
        for number in sorted(top_names):
            out.write(f"*{number} {top_names[number]}\n")
        for number in sorted(block_names):
            out.write(f"*{number + offset} {instance}{divider}{block_names[number]}\n")
        out.write("\n" + "\n".join(top_before) + "\n\n")

        merged = {number for number, _ in crossing.values()}
        for number, net in enumerate(top_nets):
            if number in merged:
                continue
            name, total, connections, capacitors, resistors = net_parts(net)
            out.write(f"{net[0]}\n*CONN\n")
            out.write("".join(" ".join(fields) + "\n" for fields in connections))
            out.write("*CAP\n")
            out.write("".join(f"{fields[0]} {' '.join(element(fields, top_node))}\n" for fields in capacitors))
            out.write("*RES\n")
            out.write("".join(f"{fields[0]} {' '.join(element(fields, top_node))}\n" for fields in resistors))
            out.write("*END\n\n")

        block_of_top = {}
        for pin, (block_number, _) in port_nets.items():
            block_of_top.setdefault(crossing[pin][0], []).append(block_number)
        for top_number, block_numbers in block_of_top.items():
            name, total, connections, capacitors, resistors = net_parts(top_nets[top_number])
            conn = [fields for fields in connections if top_node(fields[1]) == fields[1]]
            caps = [element(fields, top_node) for fields in capacitors]
            res = [element(fields, top_node) for fields in resistors]
            for block_number in block_numbers:
                _, block_total, block_connections, block_capacitors, block_resistors = net_parts(block_nets[block_number])
                total += block_total
                for fields in block_connections:
                    if fields[0] == "*I":
                        conn.append([fields[0], block_node(fields[1])] + fields[2:])
                caps += [element(fields, block_node) for fields in block_capacitors]
                res += [element(fields, block_node) for fields in block_resistors]
            out.write(f"*D_NET {name} {total:g}\n*CONN\n")
            out.write("".join(" ".join(fields) + "\n" for fields in conn))
            out.write("*CAP\n")
            out.write("".join(f"{count} {' '.join(fields)}\n" for count, fields in enumerate(caps, 1)))
            out.write("*RES\n")
            out.write("".join(f"{count} {' '.join(fields)}\n" for count, fields in enumerate(res, 1)))
            out.write("*END\n\n")

        port_numbers = {number for number, _ in port_nets.values()}
        for number, net in enumerate(block_nets):
            if number in port_numbers:
                continue
            name, total, connections, capacitors, resistors = net_parts(net)
            out.write(f"*D_NET {block_net(name)} {total:g}\n*CONN\n")
            out.write("".join(" ".join([fields[0], block_node(fields[1])] + fields[2:]) + "\n"
                              for fields in connections))
            out.write("*CAP\n")
            out.write("".join(f"{fields[0]} {' '.join(element(fields, block_node))}\n" for fields in capacitors))
            out.write("*RES\n")
            out.write("".join(f"{fields[0]} {' '.join(element(fields, block_node))}\n" for fields in resistors))
            out.write("*END\n\n")
    print(f"stitched {output}: {len(port_nets)} nets joined at {instance}'s pins, "
          f"{len(block_nets) - len(port_nets)} nets of the block, {len(top_nets) - len(merged)} of the top")


def faster_arc(library, pin, output, step_ps=10.0):
    """Copy a timing model with the setup arc of one input pin made step_ps faster."""
    text = Path(library).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"{library} has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    arc = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : setup_rising;.*?\n      \}\n", body, re.S)
    if not arc:
        raise ValueError(f"{library}: pin {pin} has no setup arc")

    def shift(match):
        numbers = [float(value) - step_ps for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:g}" for value in numbers) + '"'

    changed = re.sub(r'"([-0-9.,e]+)"', shift, arc.group(0))
    body = body[:arc.start()] + changed + body[arc.end():]
    Path(output).write_text(text[:start] + body + text[end:])


def pick_fault_pin(flat_table, model_table):
    """The tap or ring input whose setup the model gives closest to the flat slack."""
    flat = Session(Path(flat_table))
    model = Session(Path(model_table))
    best = None
    for port, timing in model.ports.items():
        if timing["direction"] != "input" or group_of(port) not in CLOCKED_GROUPS:
            continue
        model_slack = timing["setup"][0]
        flat_slack = flat.ports.get(port, {}).get("setup", (None,))[0]
        if model_slack is None or flat_slack is None or timing["setup"][3] != "clocked":
            continue
        gap = model_slack - flat_slack
        if best is None or gap > best[0]:
            best = (gap, port)
    if best is None:
        raise ValueError("no clocked input is timed in both views")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", help="folder of MODE_CORNER_VIEW.tsv tables")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--faster-arc", nargs=3, metavar=("LIBRARY", "PIN", "OUTPUT"))
    parser.add_argument("--pick-fault-pin", nargs=2, metavar=("FLAT", "MODEL"))
    parser.add_argument("--stitch", nargs=3, metavar=("TOP_SPEF", "BLOCK_SPEF", "OUTPUT"),
                        help="write both levels' parasitics as one file, the block's under u_rlm")
    arguments = parser.parse_args()

    if arguments.faster_arc:
        faster_arc(*arguments.faster_arc)
        return 0
    if arguments.stitch:
        stitch_spef(arguments.stitch[0], arguments.stitch[1], "u_rlm", arguments.stitch[2])
        return 0
    if arguments.pick_fault_pin:
        print(pick_fault_pin(*arguments.pick_fault_pin))
        return 0

    misses = []
    lines = []
    sessions = {}
    tables = Path(arguments.tables)
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                flat = Session(tables / f"{mode}_{corner}_flat.tsv")
                model = Session(tables / f"{mode}_{corner}_model.tsv")
            except (OSError, ValueError) as error:
                misses.append(f"{mode} {corner}: {error}")
                continue
            sessions[(mode, corner)] = (flat, model)
            judge_session(mode, corner, flat, model, misses, lines)
    if sessions:
        pessimism(sessions, lines)
        clocks(sessions, misses, lines)
    lines.append("")
    for miss in misses:
        lines.append(f"MISS {miss}")
    verdict = "PASS" if not misses else f"FAIL ({len(misses)} misses)"
    lines.append(f"flat timing across the hierarchy {verdict}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
