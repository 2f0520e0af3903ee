#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import sys

try:
    import odb
except ImportError:
    # the database reader lives in openroad's own interpreter
    command = ["openroad", "-python", "-no_splash", "-threads", "4", "-exit", os.path.abspath(__file__)]
    try:
        os.execvp(command[0], command + sys.argv[1:])
    except OSError as error:
        print(f"FAIL  cannot start openroad: {error}")
        sys.exit(1)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SUPPLY = ("POWER", "GROUND")

parser = argparse.ArgumentParser(description="targets of the final layout that sign-off does not measure")
parser.add_argument("tile", nargs="?", default=os.path.join(ROOT, "build/ccf_tile/8_eco/ccf_tile.odb"))
parser.add_argument("top", nargs="?", default=os.path.join(ROOT, "build/ccf_top/8_eco3/ccf_top.odb"))
parser.add_argument("--aspect", type=float, default=1.6)
parser.add_argument("--aspect-tolerance", type=float, default=1.0, help="percent")
parser.add_argument("--keepout-width", type=float, default=0.15)
parser.add_argument("--keepout-height", type=float, default=0.25)
parser.add_argument("--utilization", type=float, default=58.0, help="percent")
parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="points")
parser.add_argument("--channel", type=float, default=10.0, help="um")
parser.add_argument("--slvt", type=float, default=32.0, help="percent of cells")
parser.add_argument("--sdc", nargs="+", default=sorted(glob.glob(os.path.join(ROOT, "flow/sdc/*.sdc"))))
arguments = parser.parse_args(sys.argv[1:])
failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read(path):
    if not os.path.isfile(path):
        check(False, f"database {path} exists")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        check(False, f"database {path} holds a design")
        return None
    block = chip.getBlock()
    print(f"read {block.getName()} from {path}")
    return block


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def physical_only(master):
    return master.getName().startswith(PHYSICAL) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def wire_shapes(wire):
    """Layer and box of every segment and via of a routed net."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            layer = shape.layer.getName() if shape.layer is not None else "via"
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                layer = via.getName() if via is not None else "via"
            yield layer, box


def pin_edges(block, bterm):
    """Edges of the die that each shape of a pin touches, with its layer."""
    die = block.getDieArea()
    found = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            edges = set()
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.yMax() >= die.yMax():
                edges.add("north")
            found.append((edges, box.getTechLayer().getName(), box))
    return found


def setting(level, name):
    path = os.path.join(ROOT, "flow", f"{level}.cfg.mk")
    with open(path) as handle:
        match = re.search(rf"^export {name} := (\S+)", handle.read(), re.M)
    if match is None:
        raise SystemExit(f"FAIL  no {name} in {path}")
    return match.group(1)


def pins_on(block, pattern, edge, layer):
    names = [bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in SUPPLY and re.fullmatch(pattern, bterm.getName())]
    wrong = [bterm.getName() for bterm in names
             if not pin_edges(block, bterm) or any(edge not in edges or found != layer
                                                   for edges, found, _ in pin_edges(block, bterm))]
    check(names and not wrong, f"{block.getName()} pins {pattern}: {len(names) - len(wrong)} of {len(names)} on the "
          f"{edge} edge on {layer}" + (f", elsewhere: {' '.join(wrong[:4])}" if wrong else ""))


def slvt_count(block):
    cells = [inst for inst in standard_cells(block) if not physical_only(inst.getMaster())]
    return sum(inst.getMaster().getName().endswith("_SL") for inst in cells), len(cells)


tile = read(arguments.tile)
top = read(arguments.top)

# outline
if top is not None:
    die = top.getDieArea()
    width, height = die.dx(), die.dy()
    aspect = width / height
    deviation = 100.0 * abs(aspect / arguments.aspect - 1.0)
    scale = top.getDbUnitsPerMicron()
    rectangle = top.getDieAreaPolygon().isRect()
    check(rectangle and deviation <= arguments.aspect_tolerance,
          f"outline {'a rectangle' if rectangle else 'not a rectangle'} {width / scale:.3f} x {height / scale:.3f} um, "
          f"{aspect:.4f}:1, {deviation:.2f}% from {arguments.aspect}:1 (at most {arguments.aspect_tolerance}%)")

# keep-out
if top is not None:
    scale = top.getDbUnitsPerMicron()
    keepout = odb.Rect(round(die.xMax() - arguments.keepout_width * die.dx()),
                       round(die.yMax() - arguments.keepout_height * die.dy()), die.xMax(), die.yMax())
    where = (f"keep-out {keepout.xMin() / scale:.3f} {keepout.yMin() / scale:.3f} to {keepout.xMax() / scale:.3f} "
             f"{keepout.yMax() / scale:.3f} um")
    inside = [inst.getName() for inst in top.getInsts() if overlap(inst.getBBox(), keepout)]
    check(not inside, f"{where} holds {len(inside)} cells" + (f": {' '.join(inside[:4])}" if inside else ""))

    signal = []
    supply = {}
    routed = 0
    for net in top.getNets():
        is_supply = net.getSigType() in SUPPLY
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlap(box, keepout):
                    layer = box.getTechLayer().getName() if not box.isVia() else "via"
                    if is_supply:
                        supply[layer] = supply.get(layer, 0) + 1
                    else:
                        signal.append(f"{net.getName()} {layer}")
        wire = net.getWire()
        if wire is None or is_supply:
            continue
        routed += 1
        for layer, box in wire_shapes(wire):
            if overlap(box, keepout):
                signal.append(f"{net.getName()} {layer}")
    for bterm in top.getBTerms():
        if bterm.getSigType() not in SUPPLY:
            signal += [f"pin {bterm.getName()} {layer}" for _, layer, box in pin_edges(top, bterm)
                       if overlap(box, keepout)]
    check(routed > 0, f"{routed} signal nets of {top.getName()} routed")
    check(not signal, f"{where} holds {len(signal)} signal wire, via or pin shapes"
          + (f": {', '.join(sorted(set(signal))[:4])}" if signal else ""))
    # The target forbids cells and signal routing, so the supply mesh may cross the corner.
    straps = " ".join(f"{layer} {count}" for layer, count in sorted(supply.items())) or "none"
    print(f"note  supply shapes crossing the keep-out, allowed: {straps}")

# tile utilization
if tile is not None:
    core = tile.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(tile)
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))
               and inst.getMaster().getType() != "CORE_SPACER")
    utilization = 100.0 * used / core.area()
    scale = tile.getDbUnitsPerMicron()
    check(abs(utilization - arguments.utilization) <= arguments.utilization_tolerance,
          f"tile utilization {utilization:.2f}% ({used / scale ** 2:.1f} of {core.area() / scale ** 2:.1f} um2 of core), "
          f"within {arguments.utilization_tolerance:g} points of {arguments.utilization:g}%")

# channels
if top is not None:
    scale = top.getDbUnitsPerMicron()
    boxes = [inst.getBBox() for inst in top.getInsts() if inst.getMaster().getName() == "ccf_tile"]
    gaps = []
    for first in boxes:
        east = [box for box in boxes if box.xMin() >= first.xMax() - 1
                and box.yMin() < first.yMax() and first.yMin() < box.yMax()]
        north = [box for box in boxes if box.yMin() >= first.yMax() - 1
                 and box.xMin() < first.xMax() and first.xMin() < box.xMax()]
        if east:
            gaps.append((min(box.xMin() for box in east) - first.xMax()) / scale)
        if north:
            gaps.append((min(box.yMin() for box in north) - first.yMax()) / scale)
    overlapping = sum(overlap(first, second) for index, first in enumerate(boxes) for second in boxes[index + 1:])
    check(gaps and not overlapping and 0.0 <= min(gaps) and max(gaps) <= arguments.channel,
          f"{len(gaps)} channels between {len(boxes)} tiles {min(gaps, default=0):.3f} to {max(gaps, default=0):.3f} um, "
          f"at most {arguments.channel:g}" + (f", {overlapping} tiles overlap" if overlapping else ""))

# pin edges
if top is not None:
    pins_on(top, r"s_axis_.*", "west", setting("ccf_top", "FLOOR_PIN_LAYER_H"))
    pins_on(top, r"m_axis_.*", "east", setting("ccf_top", "FLOOR_PIN_LAYER_H"))
    pins_on(top, r"h.*", "south", setting("ccf_top", "FLOOR_PIN_LAYER_V"))
if tile is not None:
    pins_on(tile, r".*", "south", setting("ccf_tile", "FLOOR_PIN_LAYER"))
    clock = tile.findBTerm("clk")
    shapes = pin_edges(tile, clock) if clock is not None else []
    scale = tile.getDbUnitsPerMicron()
    middle = tile.getDieArea().xCenter() / scale
    centre = (shapes[0][2].xMin() + shapes[0][2].xMax()) / 2 / scale if shapes else -1.0
    check(abs(centre - middle) <= 0.5, f"tile clk at {centre:.3f} um, middle of the south edge {middle:.3f} um")

# slvt share
if tile is not None:
    tile_slvt, tile_cells = slvt_count(tile)
    share = 100.0 * tile_slvt / max(tile_cells, 1)
    check(tile_cells and share <= arguments.slvt,
          f"tile SLVT {tile_slvt} of {tile_cells} cells, {share:.2f}% (at most {arguments.slvt:g}%)")
if top is not None:
    top_slvt, top_cells = slvt_count(top)
    share = 100.0 * top_slvt / max(top_cells, 1)
    check(top_cells and share <= arguments.slvt,
          f"top's own SLVT {top_slvt} of {top_cells} cells, {share:.2f}% (at most {arguments.slvt:g}%)")
if tile is not None and top is not None:
    copies = sum(inst.getMaster().getName() == "ccf_tile" for inst in top.getInsts())
    slvt = top_slvt + copies * tile_slvt
    cells = top_cells + copies * tile_cells
    share = 100.0 * slvt / max(cells, 1)
    check(copies and share <= arguments.slvt,
          f"whole design SLVT {slvt} of {cells} cells (top and {copies} tiles), {share:.2f}% "
          f"(at most {arguments.slvt:g}%)")

# clock-path slew
limits = []
read_files = []
pending = list(arguments.sdc)
while pending:
    path = pending.pop(0)
    if path in read_files:
        continue
    if not os.path.isfile(path):
        check(False, f"constraints {path} exist")
        continue
    read_files.append(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            command = line.split("#")[0].strip()
            if re.match(r"(\S+\s+)?set_max_transition\b", command) and "-clock_path" in command:
                limits.append(f"{path}:{number}")
            words = shlex.split(command) if command.startswith("source ") else []
            if len(words) == 2 and "$" not in words[1]:
                pending.append(words[1] if os.path.isabs(words[1]) else os.path.join(ROOT, words[1]))
if not read_files:
    check(False, "constraints to read for a clock-path slew limit")
elif limits:
    check(False, f"clock-path slew limit set ({' '.join(limits)}), which this script does not measure")
else:
    shown = " ".join(os.path.relpath(path, ROOT) if path.startswith(ROOT) else path for path in read_files)
    print(f"n/a   clock-path slew: no set_max_transition -clock_path in {shown}, "
          "so there is no clock-path limit to measure on the layout")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
