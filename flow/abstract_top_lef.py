import re
import sys

# The chip's process monitor stands in the top's keep-out, so the abstract opens every layer there that the
# layout keeps free. The chip's M9 straps land on the top's M9 supply pins, so those are not obstructions.
bloated_path, def_path, out_path = sys.argv[1:4]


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


def rect_of(line):
    return tuple(float(value) for value in line.split()[1:5])


# keep-out of the layout: routing blockages by layer, and placement blockages
units = None
blockages = {}
placement = []
with open(def_path) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("BLOCKAGES"):
            break
    for line in file:
        if line.startswith("END BLOCKAGES"):
            break
        found = re.match(r"\s*- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not found:
            raise SystemExit(f"abstract_top_lef: unread blockage line: {line.strip()}")
        box = tuple(int(value) / units for value in found.group(3, 4, 5, 6))
        if found.group(2):
            blockages.setdefault(found.group(2), []).append(box)
        else:
            placement.append(box)
if units is None or not blockages or not placement:
    raise SystemExit(f"abstract_top_lef: {def_path} has no keep-out")

bloated = open(bloated_path).read()

# supply pins
supply = {}
for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", bloated, re.S):
    if not re.search(r"USE (POWER|GROUND) ;", match.group(2)):
        continue
    layer = None
    for line in match.group(2).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        elif re.match(r"\s*RECT ", line):
            supply.setdefault(layer, []).append(rect_of(line))
if not supply:
    raise SystemExit("abstract_top_lef: the bloated abstract has no supply pin")

# obstructions, layer by layer
start = bloated.index("  OBS\n")
end = bloated.index("  END\n", start)
lines = []
opened = set()
layer = None
pieces = {}
for line in bloated[start:end].splitlines()[1:]:
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        pieces[layer] = []
    elif re.match(r"\s*RECT ", line):
        pieces[layer].append(rect_of(line))
for layer, rects in pieces.items():
    routing = re.fullmatch(r"M\d+", layer) is not None
    cuts = blockages.get(layer, []) if routing else placement
    cuts = cuts + supply.get(layer, [])
    for cut in cuts:
        rects = [piece for rect in rects for piece in subtract(rect, cut)]
    if cuts:
        opened.add(layer)
    lines.append(f"    LAYER {layer} ;")
    lines.extend("     RECT  %.3f %.3f %.3f %.3f ;" % rect for rect in rects)
missing = set(blockages) - opened
if missing:
    raise SystemExit(f"abstract_top_lef: the keep-out's layers {sorted(missing)} have no obstruction to open")

with open(out_path, "w") as file:
    file.write(bloated[:start] + "  OBS\n" + "\n".join(lines) + "\n" + bloated[end:])
print(f"abstract_top_lef: keep-out open on {', '.join(sorted(opened))}")
