import os
import re
import sys

import odb
from openroad import Design, Tech

design_name, database = sys.argv[1], sys.argv[2]
# A floorplan holds no standard cell but the well taps, and neither supply straps nor scan chains.
placed = sys.argv[3:] != ["floorplan"]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def um(value):
    return value / scale


def layer_number(name):
    return int(name[1:])


def signal_pins():
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            yield bterm


def pin_edges(bterm):
    """Edges of the die that each shape of the pin touches, with its layer."""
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


def pins_on(pattern, edge, layers):
    names = [bterm for bterm in signal_pins() if re.fullmatch(pattern, bterm.getName())]
    wrong = []
    for bterm in names:
        shapes = pin_edges(bterm)
        if not shapes or any(edge not in edges or layer not in layers for edges, layer, _ in shapes):
            wrong.append(bterm.getName())
    outside = [bterm.getName() for bterm in names
               if any(not contains(die, box) for _, _, box in pin_edges(bterm))]
    check(not outside, f"pins {pattern} inside the die" + (f", outside: {outside[:4]}" if outside else ""))
    check(names and not wrong, f"{len(names)} pins {pattern} on the {edge} edge on {'/'.join(layers)}"
          + (f", wrong: {wrong[:4]}" if wrong else ""))
    return names


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def matches(box, target):
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    wanted = (target.xMin(), target.yMin(), target.xMax(), target.yMax())
    return all(abs(have - want) <= 2 for have, want in zip(corners, wanted))


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def utilization():
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / core.area()


def scan_chains():
    """Chains as traced from each scan_in port through buffers, inverters, scan flops and tile chains to a
    scan_out port, counting this level's own scan flops."""
    chains = []
    for bterm in signal_pins():
        if not re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()):
            continue
        net = bterm.getNet()
        length = 0
        end = None
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            following = None
            for port in net.getBTerms():
                if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
                    end = port.getName()
            tile_output = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if iterm.getInst().getMaster().isBlock() and pin.startswith("scan_in"):
                    tile_output = iterm.getInst().findITerm(pin.replace("scan_in", "scan_out"))
                    break
                if master.startswith("SDF") and pin == "SI":
                    length += 1
                    following = iterm.getInst()
                    break
                if master.startswith(("BUF", "INV", "HB")) and following is None:
                    following = iterm.getInst()
            if tile_output is not None:
                net = tile_output.getNet()
                continue
            if end is not None or following is None:
                break
            outputs = [iterm for iterm in following.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
        chains.append((bterm.getName(), length, end))
    return chains


# outline and utilization
width, height = um(die.dx()), um(die.dy())
print(f"die {width:.3f} x {height:.3f} um, core {um(core.dx()):.3f} x {um(core.dy()):.3f} um")
if design_name == "ccf_tile":
    target = 100.0 * float(os.environ["FLOOR_UTILIZATION"])
    check(abs(target - 58.0) < 0.05, f"utilization setting {target:.1f}%, the target after routing 58%")

    # The core is sized for the synthesized cells grown by FLOOR_GROWTH, so placement starts near
    # FLOOR_UTILIZATION / FLOOR_GROWTH. Scan twins, port buffers and well taps add up to 3 points before
    # the clock tree and repair, and resizing can take back up to 1.
    derived = target / float(os.environ["FLOOR_GROWTH"])
    used = utilization()
    check(derived - 1.0 <= used <= derived + 3.0,
          f"placed utilization {used:.1f}%, {used - derived:+.1f} points from {derived:.1f}% "
          f"(setting over growth), allowed -1 to +3")
else:
    aspect = width / height
    check(abs(aspect - 1.6) <= 0.01, f"aspect {aspect:.3f} is 1.6:1")

# routing layers
limit = "M6" if design_name == "ccf_tile" else "M7"
for setting in ("ROUTE_LAYERS", "CLOCK_LAYERS"):
    route_top = os.environ[setting].split("-")[1]
    check(layer_number(route_top) <= layer_number(limit), f"{setting} up to {route_top}, limit {limit}")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())
supply_top = "M6" if design_name == "ccf_tile" else "M9"
if placed:
    check(supply_layers and max(layer_number(name) for name in supply_layers) == layer_number(supply_top),
          f"supply straps up to {supply_top} ({' '.join(sorted(supply_layers))})")
else:
    print(f"note  supply straps up to {supply_top} not checked, since the floorplan has no power grid")
if design_name == "ccf_tile":
    supply_pins = {box.getTechLayer().getName()
                   for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(supply_pins == {"M6"}, f"supply pins on {' '.join(sorted(supply_pins)) or 'nothing'}, wanted M6")

# pins
if design_name == "ccf_tile":
    vertical = {os.environ["FLOOR_PIN_LAYER"]}
    pins_on(r"(?!(ring_)?(south|east|west)_).*", "south", vertical)
    pins_on(r"(ring_)?south_.*", "north", vertical)
    pins_on(r"(ring_)?west_.*", "west", {"M4"})
    pins_on(r"(ring_)?east_.*", "east", {"M4"})

    # Each neighbour output must face the input it drives on the next tile, across the channel: south k
    # and ring_north k+1 at one x, east k and ring_west k at one y.
    def middle(name, axis):
        box = pin_edges(block.findBTerm(name))[0][2]
        return (box.xMin() + box.xMax()) / 2 if axis == "x" else (box.yMin() + box.yMax()) / 2

    facing = 0
    apart = []
    for output, partner, shift, axis in (("south", "ring_north", 1, "x"), ("north", "ring_south", 1, "x"),
                                         ("east", "ring_west", 0, "y"), ("west", "ring_east", 0, "y")):
        for bterm in signal_pins():
            match = re.fullmatch(rf"{output}_(seed|sum)\[(\d+)\]", bterm.getName())
            if not match:
                continue
            bits = 1 if match.group(1) == "seed" else 20
            other = f"{partner}_{match.group(1)}[{int(match.group(2)) + shift * bits}]"
            if block.findBTerm(other) is None or middle(bterm.getName(), axis) != middle(other, axis):
                apart.append(bterm.getName())
            facing += 1
    check(facing and not apart, f"{facing} neighbour outputs face their inputs across the channel"
          + (f", apart: {apart[:4]}" if apart else ""))
    clock = block.findBTerm("clk")
    shapes = pin_edges(clock)
    centre = (shapes[0][2].xMin() + shapes[0][2].xMax()) / 2 if shapes else 0
    check(abs(um(centre) - width / 2) <= 0.5, f"clk at {um(centre):.3f} um, the middle of the south edge")
else:
    vertical = {os.environ["FLOOR_PIN_LAYER_V"]}
    horizontal = {os.environ["FLOOR_PIN_LAYER_H"]}
    pins_on(r"s_axis_.*", "west", horizontal)
    pins_on(r"m_axis_.*", "east", horizontal)
    # northeast keep-out, 15% of the width by 25% of the height
    keepout = odb.Rect(round(die.xMax() - 0.15 * die.dx()), round(die.yMax() - 0.25 * die.dy()),
                       die.xMax(), die.yMax())
    high = [bterm.getName() for bterm in signal_pins() if bterm.getName().startswith("m_axis_")
            and any(box.yMax() > keepout.yMin() for _, _, box in pin_edges(bterm))]
    check(not high, "m_axis pins below the keep-out" + (f", above: {high[:4]}" if high else ""))
    pins_on(r"h.*", "south", vertical)
    pins_on(r"clk|rst_n", "south", vertical)
    pins_on(r"scan_.*|test_mode", "south", vertical)

# macros and tiles
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if design_name == "ccf_tile":
    check(not macros, f"no macros in the tile ({len(macros)} found)")
else:
    cells = [inst for inst in block.getInsts() if inst.isPlaced()]
    inside = [inst.getName() for inst in cells if overlap(inst.getBBox(), keepout)]
    check(not inside, f"keep-out {um(keepout.dx()):.1f} x {um(keepout.dy()):.1f} um holds none of {len(cells)} "
          f"placed instances" + (f", holds {inside[:4]}" if inside else ""))
    placement_blocked = any(matches(blockage.getBBox(), keepout) and not blockage.isSoft()
                            for blockage in block.getBlockages())
    check(placement_blocked, "placement blockage on the keep-out")
    routed_layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                     if obstruction.getBBox().getTechLayer() is not None
                     and matches(obstruction.getBBox(), keepout)}
    wanted = {f"M{number}" for number in range(1, 8)}
    check(wanted <= routed_layers, f"routing blockages on the keep-out on M1 to M7 ({' '.join(sorted(routed_layers))})")

    tiles = [inst for inst in macros if inst.getMaster().getName() == "ccf_tile"]
    check(all(inst.getOrient() == "R0" for inst in tiles), f"{len(tiles)} tiles all R0")
    columns = sorted({inst.getLocation()[0] for inst in tiles})
    rows = sorted({inst.getLocation()[1] for inst in tiles})
    check(len(columns) == 4 and len(columns) * len(rows) == len(tiles),
          f"tiles in {len(rows)} rows of {len(columns)}")
    tile_width = tiles[0].getMaster().getWidth() if tiles else 0
    tile_height = tiles[0].getMaster().getHeight() if tiles else 0
    gaps = [um(right - left - tile_width) for left, right in zip(columns, columns[1:])]
    gaps += [um(upper - lower - tile_height) for lower, upper in zip(rows, rows[1:])]
    check(gaps and max(gaps) <= 10.0 and min(gaps) >= 0.0, f"channels {min(gaps):.2f} to {max(gaps):.2f} um, at most 10")
    array_left = min(columns) if columns else 0
    array_right = max(columns) + tile_width if columns else 0

    small = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x28"]
    large = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"]
    check(len(small) == 8 and all(inst.getBBox().xMax() <= array_left for inst in small),
          f"{len(small)} calibration memories west of the tile array")
    check(len(large) == 4 and all(inst.getBBox().xMin() >= array_right and inst.getBBox().yMax() <= keepout.yMin()
                                  for inst in large),
          f"{len(large)} grid memories east of the tile array, below the keep-out")
    # The macros' pins are on their own west edge: R0 faces them west, MY east.
    orients = " ".join(sorted({inst.getOrient() for inst in small}))
    check(small and orients == "R0", f"calibration memories R0 ({orients}), pins facing the calibration logic")
    orients = " ".join(sorted({inst.getOrient() for inst in large}))
    check(large and orients == "R0", f"grid memories R0 ({orients}), pins facing the correction logic")

# scan
chains = scan_chains()
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
expected = int(os.environ["SCAN_CHAINS"])
if not placed:
    print(f"note  {expected} scan chains not checked, since the floorplan has no scan flops")
elif expected == 0:
    check(scan_flops == 0, f"no scan inserted yet: {scan_flops} scan flops, chains not traced")
else:
    complete = [chain for chain in chains if chain[2] is not None]
    lengths = [length for _, length, _ in complete]
    # the top's last chain holds the hclk flops alone
    bus_chain = f"scan_in[{expected - 1}]"
    shares = [length for name, length, _ in complete if block.getName() != "ccf_top" or name != bus_chain]
    check(len(complete) == expected, f"{len(complete)} of {expected} chains reach a scan output")
    check(sum(lengths) == scan_flops, f"chains hold {sum(lengths)} of {scan_flops} scan flops")
    check(shares and max(shares) - min(shares) <= max(2, max(shares) // 50),
          f"core chain lengths {min(shares, default=0)} to {max(shares, default=0)}")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
