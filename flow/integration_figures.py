import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # the database reader lives in openroad's own interpreter
    command = ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", os.path.abspath(__file__)]
    try:
        os.execvp(command[0], command + sys.argv[1:])
    except OSError as error:
        sys.exit(f"integration figures: cannot start openroad: {error}")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))
import check_views  # noqa: E402
import scan_shift  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SUPPLY = ("POWER", "GROUND")

# pin groups in the order of the integration notes' table
PIN_GROUPS = [
    ("s_axis_tdata", [r"s_axis_tdata\[\d+\]"]),
    ("s_axis controls", [r"s_axis_tvalid", r"s_axis_tlast", r"s_axis_tready"]),
    ("m_axis_tdata", [r"m_axis_tdata\[\d+\]"]),
    ("m_axis controls", [r"m_axis_tvalid", r"m_axis_tlast", r"m_axis_tready"]),
    ("test inputs", [r"scan_en", r"test_mode", r"scan_in\[\d+\]"]),
    ("clock and reset", [r"clk", r"rst_n"]),
    ("AHB-Lite", [r"hclk", r"hresetn", r"hsel", r"hready", r"htrans\[\d+\]", r"hwrite", r"hsize\[\d+\]",
                  r"hburst\[\d+\]", r"hprot\[\d+\]", r"haddr\[\d+\]", r"hwdata\[\d+\]", r"hrdata\[\d+\]",
                  r"hreadyout", r"hresp"]),
    ("scan outputs", [r"scan_out\[\d+\]"]),
]


class InputError(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise InputError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{path} holds no design")
    return database, chip.getBlock()


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def arithmetic(values):
    """'a + d k um for k = 0 to n-1' when the values are evenly spaced, else the list."""
    steps = {round(second - first, 3) for first, second in zip(values, values[1:])}
    if len(values) > 2 and len(steps) == 1:
        return f"{values[0]:.3f} + {steps.pop():.3f} k um for k = 0 to {len(values) - 1}"
    return ", ".join(f"{value:.3f}" for value in values) + " um"


def outline(block, tile_block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale
    print(f"outline {width:.3f} x {height:.3f} um ({width / height:.3f}:1)")

    # keep-out
    # The floorplan puts a placement blockage and obstructions on M1 to M7 over the northeast corner. A
    # database that has lost the blockage still shows the corner through its obstructions.
    def at_corner(box):
        return box.xMax() == die.xMax() and box.yMax() == die.yMax()

    blockages = [blockage.getBBox() for blockage in block.getBlockages()
                 if blockage.getInstance() is None and at_corner(blockage.getBBox())]
    obstructions = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if obstruction.getInstance() is None and at_corner(box):
            obstructions[box.getTechLayer().getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    boxes = {(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in blockages} | set(obstructions.values())
    if not boxes:
        raise InputError("no keep-out blockage or obstruction at the northeast corner of the top")
    if len(boxes) > 1:
        raise InputError(f"keep-out shapes at the northeast corner disagree: {sorted(boxes)}")
    x0, y0, x1, y1 = (value / scale for value in boxes.pop())
    layers = sorted(obstructions, key=lambda name: int(name[1:]))
    print(f"keep-out x {x0:.3f} to {x1:.3f} um, y {y0:.3f} to {y1:.3f} um "
          f"({x1 - x0:.3f} x {y1 - y0:.3f} um, {100 * (x1 - x0) / width:.2f}% x {100 * (y1 - y0) / height:.2f}%)")
    print(f"keep-out placement blockage {'yes' if blockages else 'no'}, obstructions on "
          f"{', '.join(layers) if layers else 'no layer'}")

    # macros
    masters = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    if not masters:
        raise InputError("the top holds no macro")
    print("macros " + ", ".join(f"{count} {name}" for name, count in sorted(masters.items())))
    if tile_block.getName() not in masters:
        raise InputError(f"the top holds no macro {tile_block.getName()}")

    tile_scale = tile_block.getDbUnitsPerMicron()
    tile_die = tile_block.getDieArea()
    print(f"tile outline {tile_die.dx() / tile_scale:.3f} x {tile_die.dy() / tile_scale:.3f} um "
          f"({tile_block.getName()})")


def pins(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            raise InputError(f"pin {bterm.getName()} has no shape")
        box = shapes[0]
        if box.xMin() <= die.xMin():
            edge, position = "west", (box.yMin() + box.yMax()) / 2
        elif box.xMax() >= die.xMax():
            edge, position = "east", (box.yMin() + box.yMax()) / 2
        elif box.yMin() <= die.yMin():
            edge, position = "south", (box.xMin() + box.xMax()) / 2
        elif box.yMax() >= die.yMax():
            edge, position = "north", (box.xMin() + box.xMax()) / 2
        else:
            raise InputError(f"pin {bterm.getName()} is not on the die edge")
        placed[bterm.getName()] = (edge, box.getTechLayer().getName(), position / scale)
    if not placed:
        raise InputError("the top has no signal pin")

    print(f"pins: {len(placed)} signal pins, {sum(edge == 'north' for edge, _, _ in placed.values())} on the "
          "north edge; centres along the edge from the origin, in the table's order")
    grouped = set()
    for label, patterns in PIN_GROUPS:
        parts = [sorted((name for name in placed if re.fullmatch(pattern, name)), key=bit) for pattern in patterns]
        names = [name for part in parts for name in part]
        if not names:
            raise InputError(f"no pin of the group {label}")
        grouped.update(names)
        edges = {placed[name][0] for name in names}
        layers = {placed[name][1] for name in names}
        if len(edges) != 1 or len(layers) != 1:
            raise InputError(f"the group {label} spans edges {sorted(edges)} and layers {sorted(layers)}")
        axis = "y" if edges & {"west", "east"} else "x"
        positions = [placed[name][2] for name in names]
        if len(names) <= 3:
            where = ", ".join(f"{position:.2f}" for position in positions)
        else:
            order = "rising" if positions == sorted(positions) else "not in order"
            where = f"{positions[0]:.2f} to {positions[-1]:.2f} ({order})"
        print(f"  {edges.pop():<5} {layers.pop()} {label:<16} {len(names):3d} pins, {axis} = {where}, "
              f"first {names[0]}, last {names[-1]}")
        if len(parts) > 1 and len(names) > 3:
            print("        " + ", ".join(f"{part[0]} {placed[part[0]][2]:.2f}" if len(part) == 1 else
                                     f"{part[0]} to {part[-1]} {placed[part[0]][2]:.2f} to {placed[part[-1]][2]:.2f}"
                                     for part in parts if part))
    stray = sorted(set(placed) - grouped)
    if stray:
        raise InputError(f"pins in no group of the table: {', '.join(stray[:8])}")


def supply(block):
    scale = block.getDbUnitsPerMicron()
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M9":
                    continue
                straps.setdefault(net.getName(), []).append(
                    tuple(value / scale for value in (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())))
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            pins[bterm.getName()] = sorted(tuple(value / scale for value in (box.xMin(), box.yMin(),
                                                                            box.xMax(), box.yMax()))
                                           for bpin in bterm.getBPins() for box in bpin.getBoxes()
                                           if box.getTechLayer().getName() == "M9")
    if not straps:
        raise InputError("the top has no M9 supply strap")
    widths = sorted({round(x1 - x0, 3) for boxes in straps.values() for x0, _, x1, _ in boxes})
    print(f"supply: M9 strap width {', '.join(f'{width:.3f}' for width in widths)} um")
    for net, boxes in sorted(straps.items()):
        boxes.sort()
        if pins.get(net) != boxes:
            raise InputError(f"the M9 pins of {net} are not its M9 straps")
        extents = sorted({(round(y0, 3), round(y1, 3)) for _, y0, _, y1 in boxes})
        print(f"  {net} {len(boxes)} straps, left edge x = {arithmetic([box[0] for box in boxes])}, "
              f"y = {', '.join(f'{y0:.3f} to {y1:.3f}' for y0, y1 in extents)} um")


def insertion(views, design):
    print("clock insertion delay, rising edge, shortest to longest clock tree path (ps)")
    for tag in CORNERS:
        path = os.path.join(views, f"{design}_{tag}.lib")
        if not os.path.isfile(path):
            raise InputError(f"no view {path}")
        try:
            arcs, _ = check_views.view_arcs(path, design)
        except (ValueError, IndexError) as error:
            raise InputError(f"{path} cannot be read: {error}")
        trees = {(port, kind): value for (kind, port, _, edge, _), value in arcs.items()
                 if kind in ("tree_min", "tree_max") and edge == "rise"}
        if not trees:
            raise InputError(f"{path} has no clock tree path")
        for clock in ("clk", "hclk"):
            if (clock, "tree_min") not in trees or (clock, "tree_max") not in trees:
                raise InputError(f"{path} has no rising clock tree paths of {clock}")
            low, high = trees[(clock, "tree_min")], trees[(clock, "tree_max")]
            print(f"  {tag} {clock:<4} {low:7.1f} to {high:7.1f}, mean {(low + high) / 2:7.1f}")


def margins(summary):
    if not os.path.isfile(summary):
        raise InputError(f"no views check output {summary}")
    lines = open(summary).read().splitlines()
    if not lines or not lines[0].startswith("corner"):
        raise InputError(f"{summary} does not begin with the views check's table")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if fields and fields[0] in CORNERS:
            if len(fields) != 10:
                raise InputError(f"{summary}: unread row {line}")
            rows[fields[0]] = fields
    if not rows:
        raise InputError(f"{summary} has no corner row")
    failed = [tag for tag, fields in rows.items() if fields[9] != "PASS"]
    if failed:
        raise InputError(f"{summary}: the views check failed at {', '.join(failed)}")
    print("margins beyond the views (ps): setup of an input, hold of an input, hold at a register fed by an output")
    for tag in CORNERS:
        if tag not in rows:
            raise InputError(f"{summary} has no row for {tag}")
        fields = rows[tag]
        print(f"  {tag} {float(fields[6]):6.1f} {float(fields[7]):6.1f} {float(fields[8]):6.1f}  ({fields[1]} arcs)")


def chains(netlists):
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            raise InputError(f"no netlist {path}")
        found, _ = scan_shift.read_netlist(path)
        modules.update(found)
    for name in scan_shift.CHAINS:
        if name not in modules:
            raise InputError(f"no module {name} in {' '.join(netlists)}")
    try:
        tile = scan_shift.Graph(modules["ccf_tile"], modules)
        tile_chains = {}
        for chain in range(scan_shift.CHAINS["ccf_tile"]):
            _, _, length, parity = tile.trace(chain, {})
            tile_chains[chain] = (length, parity)
        top = scan_shift.Graph(modules["ccf_top"], modules)
        traced = [top.trace(chain, tile_chains) for chain in range(scan_shift.CHAINS["ccf_top"])]
    except scan_shift.NetlistError as error:
        raise InputError(f"scan chain trace: {error}")
    print("scan chains: own flops + tile chain = length, and whether the output is inverted")
    for chain, (flops, tiles, length, parity) in enumerate(traced):
        passed = "".join(f" + {tile_chains[inner][0]} ({name} chain {inner})" for name, inner in tiles)
        print(f"  {chain:2d} {len(flops)}{passed} = {length}, {'inverted' if parity else 'not inverted'}")


def main():
    parser = argparse.ArgumentParser(description="layout figures of the integration notes")
    parser.add_argument("top", help="routed database of ccf_top")
    parser.add_argument("tile", help="routed database of ccf_tile")
    parser.add_argument("--views", help="folder of the top's views DESIGN_SS.lib, DESIGN_TT.lib, DESIGN_FF.lib")
    parser.add_argument("--views-check", help="summary.txt of the views check of the top")
    parser.add_argument("--netlists", nargs=2, metavar=("TOP", "TILE"), help="final netlists of both levels")
    arguments = parser.parse_args(sys.argv[1:])

    _, block = read_block(arguments.top)
    _, tile_block = read_block(arguments.tile)
    print(f"top {block.getName()} from {arguments.top}")
    print(f"tile {tile_block.getName()} from {arguments.tile}")
    outline(block, tile_block)
    pins(block)
    supply(block)

    if arguments.views:
        insertion(arguments.views, block.getName())
    else:
        print("clock insertion delay: no views given")
    if arguments.views_check:
        margins(arguments.views_check)
    else:
        print("margins: no views check given")
    if arguments.netlists:
        chains(arguments.netlists)
    else:
        print("scan chains: no netlists given")


try:
    main()
except InputError as error:
    sys.exit(f"integration figures: {error}")
