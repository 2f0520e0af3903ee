import argparse
import bisect
import os
import re
import subprocess
import sys

# The views hold each arc without the constraints' derates, so they are held to the layout timed the same
# way. Setup, hold and clock tree arcs come out of the same delay calculation on the same parasitics and
# agreed to 0.01 ps on the tile (run R1). An output's table lumps the wire from the block's last driver to
# its pin onto the pin's capacitance and so drops that wire's resistance: each output arc may miss by up to
# the wire's own delay in the layout, which is added to its tolerance. The faults the check is for are far
# larger: the clock port's driving cell (about 25 ps in every arc), a view of another corner (clock to
# output differs by over 100 ps between SS and FF) or of an older layout (one hold buffer is about 17 ps at SS).
TOLERANCE_PS = 0.1
# the specification's 5% on-chip variation, which the user of a view applies to its delay arcs
EARLY_DERATE = 0.95
CHECKED = ("setup", "hold", "output_max", "tree_min", "tree_max")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(words, start):
    """The group whose body begins after words[start] ('{'), as (attributes, groups, next index)."""
    attributes = {}
    groups = []
    index = start
    while words[index] != "}":
        name = words[index]
        if words[index + 1] == ":":
            attributes[name] = words[index + 2].strip('"')
            index += 3
            if words[index] == ";":
                index += 1
            continue
        if words[index + 1] != "(":
            raise ValueError(f"unexpected '{name} {words[index + 1]}' in the Liberty")
        close = words.index(")", index)
        arguments = [word.strip('"') for word in words[index + 2:close] if word != ","]
        index = close + 1
        if words[index] == "{":
            body, children, index = parse_group(words, index + 1)
            groups.append((name, arguments, body, children))
        else:
            attributes.setdefault(name, arguments)
            if words[index] == ";":
                index += 1
    return attributes, groups, index + 1


def numbers(argument_list):
    return [float(value) for value in ",".join(argument_list).replace(" ", "").split(",") if value]


def view_arcs(path, design):
    """Arcs of the view, keyed (kind, port, clock, edge, rf), with a value or an (index, values) table."""
    words = tokens(open(path).read())
    if words[0] != "library":
        raise ValueError(f"{path} is not a Liberty library")
    _, groups, _ = parse_group(words, words.index("{") + 1)
    cells = [group for group in groups if group[0] == "cell" and group[1] == [design]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds no cell {design}")
    pins = []
    for name, arguments, body, children in cells[0][3]:
        if name == "pin":
            pins.append((arguments[0], body, children))
        elif name == "bus":
            pins.extend((child[1][0], child[2], child[3]) for child in children if child[0] == "pin")
    arcs = {}
    unknown = []
    for port, body, children in pins:
        for name, _, timing, tables in children:
            if name != "timing":
                continue
            kind = timing.get("timing_type", "combinational")
            clock = timing.get("related_pin", "")
            found = {table[0]: table for table in tables}
            if kind in ("setup_rising", "hold_rising"):
                for rf in ("rise", "fall"):
                    if f"{rf}_constraint" in found:
                        value = numbers(found[f"{rf}_constraint"][2]["values"])
                        arcs[(kind.split("_")[0], port, clock, "rise", rf)] = value[0]
            elif kind == "rising_edge":
                # The view puts the wire inside the block on the pin's own capacitance, which the
                # user's timer adds to the load on the table's index.
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in found:
                        table = found[f"cell_{rf}"][2]
                        arcs[("output_max", port, clock, "rise", rf)] = (numbers(table["index_1"]),
                                                                         numbers(table["values"]),
                                                                         float(body.get("capacitance", 0)))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in found:
                        value = numbers(found[f"cell_{rf}"][2]["values"])
                        arcs[(f"tree_{side}", port, port, rf, "")] = value[0]
            else:
                unknown.append(f"{port} {kind} {clock}")
    return arcs, unknown


def interpolate(table, load):
    index, values, capacitance = table
    load += capacitance
    if len(index) != len(values):
        raise ValueError("a one-dimensional table with its own index is expected")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def layout_arcs(path, trees):
    """Measured arcs keyed (kind, port, clock, edge, rf), underated and derated, and each output's wire."""
    timed = {"underated": {}, "derated": {}}
    loads = {}
    wires = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "load":
            loads[fields[1]] = float(fields[2])
        elif fields[0] in timed and fields[1] == "wire":
            if fields[0] == "underated":
                wires[fields[2]] = max(wires.get(fields[2], 0.0), float(fields[3]))
        elif fields[0] in timed and fields[1] in ("block_min", "block_max"):
            # a block's registers lie its own clock tree path beyond its clock pin
            label, kind, port, clock, edge, cell, value = fields
            side = kind.split("_")[1]
            if (cell, side, edge) not in trees:
                raise ValueError(f"{path}: the view of block {cell} has no {side} clock tree path")
            key = (f"tree_{side}", port, port, edge, "")
            value = float(value) + trees[(cell, side, edge)]
            if key not in timed[label] or (value < timed[label][key]) == (side == "min"):
                timed[label][key] = value
        elif fields[0] in timed and fields[1] in ("tree_min", "tree_max"):
            label, kind, port, clock, edge, value = fields
            key = (kind, port, port, edge, "")
            value = float(value)
            if key not in timed[label] or (value < timed[label][key]) == (kind == "tree_min"):
                timed[label][key] = value
        elif fields[0] in timed and len(fields) == 7:
            label, kind, port, clock, edge, rf, value = fields
            timed[label][(kind, port, clock, edge, rf)] = float(value)
        elif fields[0] == "end":
            ended = True
        elif fields[0] != "design":
            raise ValueError(f"{path}: unread line {line.strip()}")
    if not ended:
        raise ValueError(f"{path} ends early")
    return timed, loads, wires


def block_trees(paths):
    """(cell, min|max, rf) -> clock tree path of each block view among the corner's libraries."""
    trees = {}
    for path in paths:
        words = tokens(open(path).read())
        _, groups, _ = parse_group(words, words.index("{") + 1)
        for group in groups:
            if group[0] != "cell":
                continue
            arcs, _ = view_arcs(path, group[1][0])
            for (kind, _, _, rf, _), value in arcs.items():
                if kind in ("tree_min", "tree_max"):
                    trees[(group[1][0], kind.split("_")[1], rf)] = value
    return trees


def measure(arguments, tag, report_dir):
    corner = CORNERS[tag]
    upper = corner.upper()
    libs = os.environ[f"{upper}_LIBS"].split() + os.environ.get("MACRO_LIBS", "").split()
    blocks = os.environ.get(f"BLOCK_LIBS_{upper}", "").split()
    trees = block_trees(blocks)
    output = os.path.join(report_dir, f"{tag}.tsv")
    environment = dict(os.environ, DESIGN=arguments.design, SIGNOFF_MODE="view", VIEW_LIBS=" ".join(libs + blocks),
                       BLOCK_CELLS=" ".join(sorted({cell for cell, _, _ in trees})),
                       NETLIST=os.path.join(arguments.final, f"{arguments.design}.v"),
                       SPEF=os.path.join(arguments.final, f"{arguments.design}.spef"),
                       SDC_FILE=arguments.sdc, OUTPUT=output)
    if os.path.exists(output):
        os.remove(output)
    with open(os.path.join(report_dir, f"{tag}.log"), "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__),
                                 "check_views.tcl")], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout)
    if result.returncode != 0 or not os.path.exists(output):
        raise RuntimeError(f"sta stopped at {tag} (exit {result.returncode}), see {log.name}")
    return layout_arcs(output, trees)


def compare(tag, view, measured, loads, wires, report):
    """Faults and notes of one corner's view, its worst difference by kind and the derates it leaves out."""
    arcs, unknown = view
    timed = measured["underated"]
    derated = measured["derated"]
    faults = [f"{tag}: arc of a kind not checked: {arc}" for arc in unknown]
    notes = []
    worst = {}
    margin = {}
    rows = []
    for key in sorted(set(arcs) | {key for key in timed if key[0] in CHECKED}):
        kind, port = key[0], key[1]
        name = " ".join(filter(None, key[1:]))
        if kind in ("setup", "hold") and key not in timed and (f"bounded_{kind}",) + key[1:] in timed:
            notes.append(f"{tag}: {kind} {name}: the constraints bound this input by a path delay alone, so the "
                         f"view's {arcs[key]:.2f} ps is no {kind} relation and is not compared")
            continue
        if key not in arcs:
            faults.append(f"{tag}: {kind} {name} is timed in the layout but missing in the view")
            continue
        if key not in timed:
            faults.append(f"{tag}: {kind} {name} is in the view but not timed in the layout")
            continue
        value = arcs[key]
        tolerance = TOLERANCE_PS
        if kind == "output_max":
            if port not in loads:
                faults.append(f"{tag}: {port} has no load in the constraints")
                continue
            value = interpolate(value, loads[port])
            tolerance += wires.get(port, 0.0)
        difference = value - timed[key]
        worst[kind] = max(worst.get(kind, 0.0), abs(difference))
        rows.append((kind, name, value, timed[key], difference, tolerance))
        if abs(difference) > tolerance:
            faults.append(f"{tag}: {kind} {name}: view {value:.2f} ps, layout {timed[key]:.2f} ps, off by "
                          f"{difference:+.2f}, tolerance {tolerance:.2f}")

        # What the derates add in the layout and the user of the view does not see: the constraints of the
        # inputs, and the earliest clock to output, which the user takes as the view's latest, derated early.
        if kind in ("setup", "hold") and key in derated:
            margin[kind] = max(margin.get(kind, 0.0), derated[key] - value)
        minimum = ("output_min",) + key[1:]
        if kind == "output_max" and minimum in derated:
            margin["output"] = max(margin.get("output", 0.0), EARLY_DERATE * value - derated[minimum])
    with open(report, "w") as file:
        file.write(f"{'kind':<11} {'arc':<34} {'view':>10} {'layout':>10} {'diff':>8} {'tolerance':>9}\n")
        for kind, arc, value, layout, difference, tolerance in rows:
            file.write(f"{kind:<11} {arc:<34} {value:10.3f} {layout:10.3f} {difference:+8.3f} {tolerance:9.3f}\n")
    return faults, notes, worst, margin, len(rows)


def main():
    parser = argparse.ArgumentParser(description="Liberty views of a level against its final layout")
    parser.add_argument("design")
    parser.add_argument("final", help="folder of the final netlist and SPEF")
    parser.add_argument("views", help="folder of DESIGN_SS.lib, DESIGN_TT.lib and DESIGN_FF.lib")
    parser.add_argument("reports")
    parser.add_argument("--sdc", default=os.environ.get("SDC_FILE", ""))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    if not arguments.sdc:
        raise ValueError("no SDC given")
    os.makedirs(arguments.reports, exist_ok=True)

    faults = []
    notes = []
    lines = [f"{'corner':<6} {'arcs':>5} {'setup':>7} {'hold':>7} {'output':>7} {'tree':>7} "
             f"{'margin setup':>13} {'margin hold':>12} {'margin output':>14}  result"]
    for tag in arguments.corners:
        view = view_arcs(os.path.join(arguments.views, f"{arguments.design}_{tag}.lib"), arguments.design)
        measured, loads, wires = measure(arguments, tag, arguments.reports)
        found, noted, worst, margin, count = compare(tag, view, measured, loads, wires,
                                                     os.path.join(arguments.reports, f"{tag}.txt"))
        if not count:
            found.append(f"{tag}: no arc compared")
        faults += found
        notes += noted
        tree = max(worst.get("tree_min", 0.0), worst.get("tree_max", 0.0))
        lines.append(f"{tag:<6} {count:5d} {worst.get('setup', 0.0):7.2f} {worst.get('hold', 0.0):7.2f} "
                     f"{worst.get('output_max', 0.0):7.2f} {tree:7.2f} {margin.get('setup', 0.0):13.1f} "
                     f"{margin.get('hold', 0.0):12.1f} {margin.get('output', 0.0):14.1f}  "
                     f"{'FAIL' if found else 'PASS'}")
    lines.append(f"largest difference by kind in ps, against {TOLERANCE_PS} ps (outputs: plus the wire from "
                 "their driver); margins: the most that the 5% derates add in the layout beyond the view, in ps")
    summary = "\n".join(lines + notes) + "\n"
    with open(os.path.join(arguments.reports, "summary.txt"), "w") as file:
        file.write(summary + "".join(fault + "\n" for fault in faults))
    print(summary, end="")
    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"... {len(faults) - 20} more in {arguments.reports}/summary.txt")
    print(f"check views: {arguments.design} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"check views: {error}")
        sys.exit(1)
