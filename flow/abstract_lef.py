import re
import sys

# The tile's abstract blocks M1 to M5 whole, and on M6 only the tile's own shapes, so that the top can
# route across the tiles on M6 between the tile's supply straps.
bloated_path, shapes_path, open_layer, out_path = sys.argv[1:5]


def obstruction_layers(text):
    """Layer name to the list of its RECT lines, in the OBS section."""
    section = text[text.index("  OBS\n"):text.index("  END\n", text.index("  OBS\n"))]
    layers = {}
    layer = None
    for line in section.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
        elif "RECT" in line:
            layers[layer].append(line)
    return layers


def supply_bands(text, layer_name):
    """Supply pin rectangles on the layer, with the gap inside each VSS and VDD pair closed."""
    rects = []
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        if not re.search(r"USE (POWER|GROUND) ;", match.group(2)):
            continue
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            elif "RECT" in line and layer == layer_name:
                rects.append(tuple(float(value) for value in line.split()[1:5]))
    bands = []
    for rect in sorted(rects, key=lambda rect: (rect[0], rect[2], rect[1])):
        last = bands[-1] if bands else None
        if last and last[0] == rect[0] and last[2] == rect[2] and rect[1] - last[3] < 0.1:
            bands[-1] = (last[0], last[1], last[2], max(last[3], rect[3]))
        else:
            bands.append(rect)
    return bands


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    pieces = []
    if y0 < cy0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    if x0 < cx0:
        pieces.append((x0, max(y0, cy0), cx0, min(y1, cy1)))
    if cx1 < x1:
        pieces.append((cx1, max(y0, cy0), x1, min(y1, cy1)))
    return pieces


bloated = open(bloated_path).read()
shapes = obstruction_layers(open(shapes_path).read())

# The top may never route over the tile below the open layer, and reaches the tile's signal pins only at
# its edges, which hold pins on all four sides.
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", bloated).groups())
blocked = obstruction_layers(bloated)
for number in range(1, int(open_layer[1:])):
    rects = [[float(value) for value in line.split()[1:5]] for line in blocked.get(f"M{number}", [])]
    if not any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in rects):
        raise SystemExit(f"abstract_lef: M{number} is not blocked over the whole {width} x {height} um outline")
inner = []
for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", bloated, re.S):
    if re.search(r"USE (POWER|GROUND) ;", match.group(2)):
        continue
    for line in match.group(2).splitlines():
        if line.split()[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
            if x0 > 0 and y0 > 0 and x1 < width and y1 < height:
                inner.append(match.group(1))
if inner:
    raise SystemExit(f"abstract_lef: {len(inner)} signal pins away from the outline, first {inner[:4]}")
if open_layer not in shapes:
    raise SystemExit(f"abstract_lef: the shapes abstract has no {open_layer} obstruction")

# The supply straps stay as pin shapes only. Global routing takes the capacity of the layer above
# every macro obstruction, so straps left in the obstruction close M7 over each strap row.
bands = supply_bands(bloated, open_layer)
if not bands:
    raise SystemExit(f"abstract_lef: the bloated abstract has no {open_layer} supply pin")
pieces = [tuple(float(value) for value in line.split()[1:5]) for line in shapes[open_layer]]
for band in bands:
    pieces = [piece for rect in pieces for piece in subtract(rect, band)]
shapes[open_layer] = ["     RECT  %.3f %.3f %.3f %.3f ;" % piece for piece in pieces]

start = bloated.index("  OBS\n")
end = bloated.index("  END\n", start)
lines = []
for layer, rects in obstruction_layers(bloated).items():
    lines.append(f"    LAYER {layer} ;")
    lines.extend(shapes[open_layer] if layer == open_layer else rects)
if f"    LAYER {open_layer} ;" not in lines:
    raise SystemExit(f"abstract_lef: the bloated abstract has no {open_layer} obstruction")

with open(out_path, "w") as file:
    file.write(bloated[:start] + "  OBS\n" + "\n".join(lines) + "\n" + bloated[end:])
print(f"abstract_lef: {len(shapes[open_layer])} {open_layer} obstructions kept of the tile's own shapes")
