#!/usr/bin/env python3
import argparse
import csv
import heapq
import re
import subprocess
from collections import defaultdict
from pathlib import Path

# reconstructed and solved terminal drops may differ by the csv's rounding of currents and voltages
TOLERANCE_MV = 0.01

NODE = re.compile(r"(Node|ITermNode|BPinNode)_(\w+?)_(-?\d+)_(-?\d+)$")
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')

# write_pg_spice stops with map::at once it has written the resistors and starts on the sinks. The error is
# caught, and the netlist is taken only with its sinks heading and a resistor for every segment.
NETLIST_TCL = """
read_db {odb}
foreach {{layer ohms}} {{{ohms}}} {{
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}}
puts "dbu [[ord::get_db_block] getDbUnitsPerMicron]"
catch {{write_pg_spice -net {net} {netlist}}} message
puts "write_pg_spice: $message"
"""


def fail(message):
    raise SystemExit(f"grid_drop: {message}")


def table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: header {header} is not {columns}")
        for row in reader:
            if len(row) != len(columns):
                fail(f"{path}:{reader.line_num}: cannot parse {','.join(row)!r}")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: cannot parse {text!r}")


def run_settings(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    odb = re.search(r'^set ::so::odb "([^"]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (ohms and odb and sources):
        fail(f"{path} does not name the layer resistances, the database and the sources")
    pairs = re.findall(r'"([^"]+)"', ohms.group(1))
    boxes = [(layer, *map(int, box)) for layer, *box in SOURCE.findall(sources.group(1))]
    if len(pairs) % 2 or not boxes:
        fail(f"{path}: cannot parse the layer resistances or the sources")
    return " ".join(pairs), Path(odb.group(1)), boxes


def solver_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V$", text, re.M)
    if not (supply and worst):
        fail(f"{path} gives no supply voltage or worst drop")
    return float(supply.group(1)), float(worst.group(1))


def write_netlist(odb, ohms, net, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(NETLIST_TCL.format(odb=odb, ohms=ohms, net=net, netlist=netlist))
    log = netlist.with_suffix(".log")
    with log.open("w") as handle:
        subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                       stdout=handle, stderr=subprocess.STDOUT, check=False)
    dbu = re.search(r"^dbu (\d+)$", log.read_text(), re.M)
    if not dbu:
        fail(f"openroad did not read {odb}; see {log}")
    (netlist.parent / f"{netlist.stem}.dbu").write_text(dbu.group(1))


def read_netlist(netlist):
    resistors = []
    finished = False
    with netlist.open() as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("R"):
                fields = line.split()
                if len(fields) != 4 or not fields[3].startswith("R="):
                    fail(f"{netlist}:{line_number}: cannot parse {line.strip()!r}")
                resistors.append((fields[1], fields[2], number(fields[3][2:], netlist, line_number)))
            elif line.startswith("* Sinks"):
                finished = True
    if not finished or not resistors:
        fail(f"{netlist} has no complete resistor section")
    return resistors


def place(name):
    match = NODE.match(name)
    if not match:
        fail(f"cannot parse the node name {name!r}")
    return match.group(2), int(match.group(3)), int(match.group(4))


def analyse(folder, net, work, odb_override):
    ohms, odb, sources = run_settings(folder / f"{net}.tcl")
    volts, solved_worst = solver_report(folder / f"{net}.log")
    voltage_path = folder / f"{net}.voltage.csv"
    current_path = folder / f"{net}.current.csv"
    terminals = table(voltage_path, ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
    segments = table(current_path, ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                    "Node1 X location", "Node1 Y location", "Current"])

    # resistor network of the same layout and resistances
    odb = odb_override or odb
    netlist = work / f"{net}.sp"
    if not netlist.is_file():
        if not odb.is_file():
            fail(f"{odb} is missing; name the run's database with --odb")
        write_netlist(odb, ohms, net, netlist)
    dbu_path = work / f"{net}.dbu"
    if not dbu_path.is_file():
        fail(f"{dbu_path} is missing; remove {netlist} to write both again")
    dbu = int(dbu_path.read_text())
    resistors = read_netlist(netlist)

    index = {}
    names = []

    def node(name):
        if name not in index:
            index[name] = len(names)
            names.append(name)
        return index[name]

    conductance = defaultdict(float)
    parallel = defaultdict(int)
    terminal_nodes = defaultdict(list)
    for first, second, resistance in resistors:
        if first.startswith("Node_") and second.startswith("Node_"):
            key = tuple(sorted((node(first), node(second))))
            conductance[key] += 1.0 / resistance
            parallel[key] += 1
        elif first.startswith("ITermNode_") and second.startswith("Node_"):
            terminal_nodes[first].append(node(second))
        elif second.startswith("ITermNode_") and first.startswith("Node_"):
            terminal_nodes[second].append(node(first))

    # drop across each segment from the solver's current
    current = defaultdict(float)
    rows = defaultdict(int)
    for line, row in enumerate(segments, 2):
        values = [number(text, current_path, line) for text in row[1:3] + row[4:7]]
        first = f"Node_{row[0]}_{round(values[0] * dbu)}_{round(values[1] * dbu)}"
        second = f"Node_{row[3]}_{round(values[2] * dbu)}_{round(values[3] * dbu)}"
        if first not in index or second not in index:
            fail(f"{current_path}:{line}: no such node in {netlist}")
        key = tuple(sorted((index[first], index[second])))
        if key not in conductance:
            fail(f"{current_path}:{line}: no resistor between {first} and {second} in {netlist}")
        current[key] += abs(values[4])
        rows[key] += 1
    unmatched = [key for key in conductance if rows[key] != parallel[key]]
    if unmatched:
        first, second = (names[item] for item in unmatched[0])
        fail(f"{len(unmatched)} resistors of {netlist} differ from the current table, as {first} to {second}")

    neighbours = [[] for _ in names]
    for (first, second), amps in current.items():
        step = amps / conductance[(first, second)]
        neighbours[first].append((second, step))
        neighbours[second].append((first, step))

    # The network holds resistors, sources and sinks alone, so the drop at a node is the least sum of |I| R
    # over the paths from a source, and the path that gives it follows the current upstream.
    drop = [float("inf")] * len(names)
    upstream = [-1] * len(names)
    queue = []
    for name, item in index.items():
        layer, x, y = place(name)
        if any(layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in sources):
            drop[item] = 0.0
            queue.append((0.0, item))
    if not queue:
        fail(f"no node of {netlist} lies on the sources of {net}.tcl")
    heapq.heapify(queue)
    while queue:
        reached, here = heapq.heappop(queue)
        if reached > drop[here]:
            continue
        for there, step in neighbours[here]:
            if reached + step < drop[there]:
                drop[there] = reached + step
                upstream[there] = here
                heapq.heappush(queue, (reached + step, there))

    # terminals against the solver
    worst_mismatch = 0.0
    worst_terminal = 0.0
    classes = {}
    for line, row in enumerate(terminals, 2):
        x, y, volts_seen = (number(text, voltage_path, line) for text in row[3:6])
        name = f"ITermNode_{row[2]}_{round(x * dbu)}_{round(y * dbu)}"
        connected = terminal_nodes.get(name)
        if not connected:
            fail(f"{voltage_path}:{line}: {row[0]} has no terminal node in {netlist}")
        if any(drop[item] == float("inf") for item in connected):
            fail(f"{voltage_path}:{line}: {row[0]} is not reached from a source")
        solved = abs(volts - volts_seen)
        mean = sum(drop[item] for item in connected) / len(connected)
        worst_mismatch = max(worst_mismatch, abs(mean - solved))
        worst_terminal = max(worst_terminal, mean)
        pin_layer = place(names[connected[0]])[0]
        worst = max(connected, key=lambda item: drop[item])
        if pin_layer not in classes or drop[worst] > drop[classes[pin_layer][1]]:
            classes[pin_layer] = (row[0], worst)
    if worst_mismatch * 1e3 > TOLERANCE_MV:
        fail(f"{net}: the terminals differ from the solver's by up to {worst_mismatch * 1e3:.4f} mV")
    if abs(worst_terminal - solved_worst) * 1e3 > TOLERANCE_MV:
        fail(f"{net}: the worst terminal drops {worst_terminal * 1e3:.4f} mV, and the solver's report "
             f"{solved_worst * 1e3:.4f} mV")

    print(f"{net} at {volts} V: {len(names)} nodes, {len(segments)} segments, {len(sources)} sources")
    print(f"{len(terminals)} terminals agree with the solver within {worst_mismatch * 1e3:.4f} mV")

    print("worst drop on each layer")
    print(f"  {'layer':6} {'mV':>7} {'x (um)':>9} {'y (um)':>9}")
    worst_on = {}
    for item, name in enumerate(names):
        layer = place(name)[0]
        if drop[item] != float("inf") and (layer not in worst_on or drop[item] > drop[worst_on[layer]]):
            worst_on[layer] = item
    for layer in sorted(worst_on, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0, reverse=True):
        _, x, y = place(names[worst_on[layer]])
        print(f"  {layer:6} {drop[worst_on[layer]] * 1e3:7.3f} {x / dbu:9.3f} {y / dbu:9.3f}")

    for pin_layer in sorted(classes, key=lambda name: -drop[classes[name][1]]):
        instance, end = classes[pin_layer]
        _, x, y = place(names[end])
        print(f"path to the worst {pin_layer} pin, {instance} at ({x / dbu:.3f}, {y / dbu:.3f}): "
              f"{drop[end] * 1e3:.3f} mV")
        path = [end]
        while upstream[path[-1]] >= 0:
            path.append(upstream[path[-1]])
        path.reverse()
        steps = [[place(names[path[0]])[0], drop[path[0]], 0.0, 0.0]]
        for first, second in zip(path, path[1:]):
            amount = drop[second] - drop[first]
            if place(names[first])[0] == place(names[second])[0]:
                steps[-1][2] += amount
            else:
                steps[-1][3] += amount
                steps.append([place(names[second])[0], drop[second], 0.0, 0.0])
        print(f"  {'layer':6} {'arrive':>7} {'along':>7} {'via':>7}  (mV)")
        for layer, arrive, along, via in steps:
            print(f"  {layer:6} {arrive * 1e3:7.3f} {along * 1e3:7.3f} {via * 1e3:7.3f}")


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="a sign-off run's ir folder")
parser.add_argument("--net", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--odb", type=Path, help="the run's database, where it has moved since the run")
parser.add_argument("--work", type=Path, required=True, help="folder for the resistor netlists")
arguments = parser.parse_args()

arguments.work.mkdir(parents=True, exist_ok=True)
for net in arguments.net:
    analyse(arguments.folder, net, arguments.work, arguments.odb)
