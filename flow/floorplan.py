import os
import re

from openroad import Design, Tech


# The design holds no reference to its technology, so the technology must outlive load().
tech = Tech()


def load():
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        tech.readLef(lef)
    for lib in os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split():
        tech.readLiberty(lib)
    design = Design(tech)
    design.readVerilog(os.environ["NETLIST"])
    design.link(os.environ["DESIGN"])
    return design


def snap(value, pitch, offset=0.0):
    return offset + round((value - offset) / pitch) * pitch


def cell_area(design):
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            total += master.getWidth() * master.getHeight() / scale
    return total


def ports(design, pattern):
    """Ports whose names match pattern, in bit order from the lowest bit."""
    found = []
    for bterm in design.getBlock().getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if re.fullmatch(pattern, name):
            found.append(name)

    def bit(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else -1

    return sorted(found, key=bit)


def place_pin(design, name, layer, x, y, width, length):
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{width:.3f} {length:.3f}}} -force_to_die_boundary"
    )


def place_row(design, names, layer, start, pitch, edge, die):
    """Pins in order along one edge from start, pitch apart (west to east, or south to north)."""
    lower_x, lower_y, upper_x, upper_y = die
    for index, name in enumerate(names):
        along = start + index * pitch
        if edge == "south":
            place_pin(design, name, layer, along, lower_y, 0.024, 0.3)
        elif edge == "north":
            place_pin(design, name, layer, along, upper_y, 0.024, 0.3)
        elif edge == "west":
            place_pin(design, name, layer, lower_x, along, 0.3, 0.024)
        else:
            place_pin(design, name, layer, upper_x, along, 0.3, 0.024)


def unplaced_pins(design):
    missing = []
    for bterm in design.getBlock().getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not any(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
                   for bpin in bterm.getBPins()):
            missing.append(bterm.getName())
    return missing


def write(design, path):
    missing = unplaced_pins(design)
    if missing:
        raise SystemExit(f"floorplan: {len(missing)} pins unplaced, first {missing[:5]}")
    design.writeDb(path)
