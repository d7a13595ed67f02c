#!/usr/bin/env python3
"""Check that the hand-off views agree with each other and with the block's own timing."""

import argparse
import bisect
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

TOLERANCE_PS = 1.0
SLACK_TOLERANCE_PS = 0.01
SIGN_OFF_CORNERS = ("ss", "ff")
SESSIONS = 4


class ViewError(Exception):
    pass


def add_bit(ports, name, direction, view):
    base, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
    old_direction, bits = ports.setdefault(base, (direction, set()))
    if old_direction != direction:
        raise ViewError(f"{view}: {base} is both {old_direction} and {direction}")
    bits.add(None if index is None else int(index))


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(str(error))


# ports of each view, as {base name: (direction, set of bit indices)}
def netlist_ports(path, top):
    text = read(path)
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(0), re.M):
        for name in names.split(","):
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    add_bit(ports, f"{name.strip()}[{index}]", direction, path)
            else:
                add_bit(ports, name.strip(), direction, path)
    return ports


def lef_ports(path, top):
    text = read(path)
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path} has no macro {top}")
    signals, supplies, clocks = {}, {}, set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if not direction or not use:
            raise ViewError(f"{path}: pin {name} has no direction or use")
        target = supplies if use.group(1) in ("POWER", "GROUND") else signals
        add_bit(target, name, direction.group(1).lower(), path)
        if use.group(1) == "CLOCK":
            clocks.add(name)
    return signals, supplies, clocks


def def_ports(path):
    text = read(path)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise ViewError(f"{path} has no PINS section")
    ports = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if not name or not direction:
            raise ViewError(f"{path}: unparsed pin entry {' '.join(entry.split())[:60]}")
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        add_bit(ports, name.group(1).replace("\\", ""), direction.group(1).lower(), path)
    return ports


# Liberty model: pins, and the table values that the check compares
def liberty_cell(path, top):
    text = read(path)
    if not re.search(rf'cell\s*\(\s*"?{top}"?\s*\)', text):
        raise ViewError(f"{path} has no cell {top}")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        templates[name] = [[float(value) for value in index.split(",")]
                           for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
    pins = dict(re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S))
    supplies = set(re.findall(r'pg_pin\("([^"]+)"\)', text))
    if not pins:
        raise ViewError(f"{path} has no pins")
    return templates, pins, supplies


def liberty_ports(path, pins):
    ports = {}
    for name, body in pins.items():
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        add_bit(ports, name, direction.group(1), path)
    return ports


def position(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = max(0, min(bisect.bisect_right(axis, value) - 1, len(axis) - 2))
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def table_value(templates, template, values, first, second):
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    axes = templates[template]
    i0, i1, fraction_i = position(axes[0], first)
    if len(axes) == 1:
        return rows[0][i0] + fraction_i * (rows[0][i1] - rows[0][i0])
    j0, j1, fraction_j = position(axes[1], second)
    near = rows[i0][j0] + fraction_j * (rows[i0][j1] - rows[i0][j0])
    far = rows[i1][j0] + fraction_j * (rows[i1][j1] - rows[i1][j0])
    return near + fraction_i * (far - near)


def model_value(templates, body, timing_type, table, second):
    """Largest value over the pin's groups of this type, at zero transitions."""
    found = []
    for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
        if not re.search(rf"timing_type : {timing_type};", group):
            continue
        match = re.search(rf"{table}\((\w+)\) \{{\s*values\((.*?)\);", group, re.S)
        if match:
            found.append(table_value(templates, match.group(1), match.group(2), 0.0, second))
    return max(found) if found else None


def output_loads(sdc_path):
    loads = {}
    for value, port in re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", read(sdc_path), re.M):
        loads[port] = float(value)
    return loads


def compare_ports(name, ports, reference):
    problems = []
    for base in sorted(set(ports) | set(reference)):
        if base not in ports:
            problems.append(f"{name} lacks {base}")
        elif base not in reference:
            problems.append(f"{name} has {base}, which the netlist lacks")
        elif ports[base] != reference[base]:
            direction, bits = ports[base]
            wanted_direction, wanted_bits = reference[base]
            problems.append(f"{name}: {base} is {direction} with {len(bits)} bits, "
                            f"the netlist's is {wanted_direction} with {len(wanted_bits)}")
    return problems


# timing sessions
def run_session(job):
    label, command, environment, log_path = job
    with open(log_path, "w") as log:
        finished = subprocess.run(command + ["scripts/view_timing.tcl"], env={**os.environ, **environment},
                                  stdout=log, stderr=subprocess.STDOUT)
    results = {}
    done = False
    for line in read(log_path).splitlines():
        if not line.startswith("VIEW "):
            continue
        words = line.split()[1:]
        if words == ["done"]:
            done = True
        else:
            results[tuple(words[:-1])] = float(words[-1])
    if finished.returncode != 0 or not done:
        raise ViewError(f"{label}: the timing session did not finish, see {log_path}")
    # The project's own constraints run the timer while they are read, for
    # the budgets' reference register, and its library notes come with them.
    # The flow already stops on any warning that they give.
    if results.pop(("sdc_warnings",), 1) and not label.endswith("project"):
        raise ViewError(f"{label}: the constraints did not read cleanly, see {log_path}")
    return label, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF")
    parser.add_argument("--models", nargs="+", required=True, help="MODE_CORNER of each model")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "LIBS"))
    parser.add_argument("--memories", required=True, help="memory libraries")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--layout", required=True, help="command of the layout tool, which runs a Tcl script")
    args = parser.parse_args()
    views = args.views
    top = args.top
    problems = []

    # ports and directions
    try:
        netlist = netlist_ports(f"{views}/{top}.v", top)
        supply_netlist = netlist_ports(f"{views}/{top}_supply.v", top)
        lef, lef_supplies, lef_clocks = lef_ports(f"{views}/{top}.lef", top)
        problems += compare_ports("LEF", lef, netlist)
        problems += compare_ports("DEF", def_ports(args.def_file), netlist)
        supplies = {base: value for base, value in supply_netlist.items() if base not in netlist}
        problems += compare_ports("supply netlist", supply_netlist, {**netlist, **supplies})
        if not supplies or supplies != lef_supplies:
            problems.append(f"supply pins differ: {sorted(supplies)} in the netlist, {sorted(lef_supplies)} in the LEF")
        models = {}
        for model in args.models:
            path = f"{views}/{top}_{model}.lib"
            templates, pins, pg_pins = liberty_cell(path, top)
            models[model] = (templates, pins)
            problems += compare_ports(os.path.basename(path), liberty_ports(path, pins), netlist)
            if pg_pins != set(lef_supplies):
                problems.append(f"{os.path.basename(path)}: supply pins {sorted(pg_pins)}")
        # A pin that is a clock in any mode's model must be a clock pin of
        # the abstract, so that the top routes it as one.
        model_clocks = {port for templates, pins in models.values()
                        for port, body in pins.items() if "clock : true;" in body}
        if not model_clocks or lef_clocks != model_clocks:
            problems.append(f"clock pins differ: {sorted(model_clocks)} in the models, "
                            f"{sorted(lef_clocks)} with USE CLOCK in the LEF")
        bits = sum(len(indices) for direction, indices in netlist.values())
        print(f"netlist: {len(netlist)} ports, {bits} bits, compared with the LEF, the DEF, "
              f"the LVS netlist and {len(models)} models; clock pins {' '.join(sorted(lef_clocks))}")
    except ViewError as error:
        print(f"check views FAIL: {error}")
        return 1

    # clock insertion that each model carries, from an ideal edge at the pin
    clocks = sorted(port for port, body in next(iter(models.values()))[1].items() if "clock : true;" in body)
    print(f"{'insertion':12} " + " ".join(f"{clock:>15}" for clock in clocks))
    for model, (templates, pins) in models.items():
        cells = []
        for clock in clocks:
            low, high = (model_value(templates, pins.get(clock, ""), f"{side}_clock_tree_path", "cell_rise", 0.0)
                         for side in ("min", "max"))
            cells.append("-" if high is None else f"{low:.1f} to {high:.1f}")
        print(f"{model:12} " + " ".join(f"{cell:>15}" for cell in cells))

    # timing sessions
    os.makedirs(args.work, exist_ok=True)
    layout = shlex.split(args.layout)
    plain = ["sta", "-no_init", "-exit"]
    common = {"NETLIST": f"{views}/{top}.v", "TOP": top, "SPEF": f"{views}/{top}.spef", "MEMORY_LIBS": args.memories}
    common.update({f"LIBS_{corner}": libs for corner, libs in args.corner})
    jobs = []
    for model in args.models:
        mode, corner = model.split("_")
        if f"LIBS_{corner}" not in common:
            print(f"check views FAIL: no libraries for corner {corner}")
            return 1
        jobs.append((f"{model} model", layout, {**common, "ROLE": "model", "CORNERS": corner,
                     "SDC": f"{views}/work/{top}_{mode}_model.sdc"}, f"{args.work}/{model}.log"))
    sign_off = {**common, "ROLE": "slack", "CORNERS": " ".join(SIGN_OFF_CORNERS)}
    for mode in sorted({model.split("_")[0] for model in args.models}):
        delivered = f"{views}/{top}_{mode}.sdc"
        jobs.append((f"{mode} delivered", layout, {**sign_off, "SDC": delivered}, f"{args.work}/{mode}_delivered.log"))
        jobs.append((f"{mode} project", layout, {**sign_off, "SDC": f"constraints/{mode}.sdc"},
                     f"{args.work}/{mode}_project.log"))
        jobs.append((f"{mode} plain", plain, {**sign_off, "CORNERS": SIGN_OFF_CORNERS[0], "SDC": delivered},
                     f"{args.work}/{mode}_plain.log"))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
        for future in concurrent.futures.as_completed([pool.submit(run_session, job) for job in jobs]):
            try:
                label, found = future.result()
                results[label] = found
            except ViewError as error:
                problems.append(str(error))

    # models against the block
    print(f"{'model':12} {'arcs':>5} {'worst setup gap (ps)':>21} {'worst clock-to-output gap (ps)':>31}")
    for model in args.models:
        block = results.get(f"{model} model")
        if block is None:
            continue
        templates, pins = models[model]
        loads = output_loads(f"{views}/work/{top}_{model.split('_')[0]}_model.sdc")
        gaps = {"setup": 0.0, "clock_to_output": 0.0}
        for (kind, port, edge), value in sorted(block.items()):
            body = pins.get(port, "")
            if kind == "setup":
                model_ps = model_value(templates, body, "setup_rising", f"{edge}_constraint", 0.0)
            else:
                capacitance = re.search(r"^\s*capacitance : ([\d.]+);", body, re.M)
                if not capacitance or port not in loads:
                    problems.append(f"{model}: no capacitance or load for {port}")
                    continue
                total = float(capacitance.group(1)) + loads[port]
                model_ps = model_value(templates, body, "rising_edge", f"cell_{edge}", total)
            if model_ps is None:
                problems.append(f"{model}: the model has no {kind} arc at {port} ({edge})")
                continue
            gap = model_ps - value
            if abs(gap) > abs(gaps[kind]):
                gaps[kind] = gap
            if abs(gap) > TOLERANCE_PS:
                problems.append(f"{model}: {kind} at {port} ({edge}) is {model_ps:.3f} ps in the model, "
                                f"{value:.3f} ps in the block")
        for kind, pattern, direction in (("setup", "fe_", "input"), ("clock_to_output", "win_strobe|rpt_", "output")):
            expected = {port for port, body in pins.items()
                        if re.match(pattern, port) and f"direction : {direction};" in body}
            measured = {port for (found_kind, port, edge) in block if found_kind == kind}
            if not expected or expected - measured:
                problems.append(f"{model}: no {kind} measured in the block at "
                                f"{', '.join(sorted(expected - measured)) or pattern}")
        print(f"{model:12} {len(block):5} {gaps['setup']:21.3f} {gaps['clock_to_output']:31.3f}")

    # delivered constraints against the project's, and as a plain timer reads them
    print(f"{'mode':8} {'corner':6} {'clock':9} {'setup (ps)':>11} {'hold (ps)':>10} {'plain setup':>12} {'plain hold':>11}")
    for mode in sorted({model.split("_")[0] for model in args.models}):
        delivered = results.get(f"{mode} delivered")
        project = results.get(f"{mode} project")
        plain_results = results.get(f"{mode} plain", {})
        if delivered is None or project is None:
            continue
        if set(delivered) != set(project):
            problems.append(f"{mode}: the delivered constraints time other clocks than the project's")
        for key in sorted(set(delivered) & set(project)):
            if abs(delivered[key] - project[key]) > SLACK_TOLERANCE_PS:
                problems.append(f"{mode}: worst {key[2]} slack of {key[3]} at {key[1]} is {delivered[key]:.3f} ps "
                                f"with the delivered constraints, {project[key]:.3f} ps with the project's")
        for corner, clock in sorted({(key[1], key[3]) for key in delivered}):
            row = [delivered.get(("slack", corner, check, clock)) for check in ("setup", "hold")]
            row += [plain_results.get(("slack", corner, check, clock)) for check in ("setup", "hold")]
            cells = ["-" if value is None else f"{value:.1f}" for value in row]
            print(f"{mode:8} {corner:6} {clock:9} {cells[0]:>11} {cells[1]:>10} {cells[2]:>12} {cells[3]:>11}")

    for problem in problems:
        print(problem)
    verdict = "FAIL" if problems else "PASS"
    print(f"check views {len(problems)} problems {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
