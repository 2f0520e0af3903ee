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


bloated = open(bloated_path).read()
shapes = obstruction_layers(open(shapes_path).read())
if open_layer not in shapes:
    raise SystemExit(f"abstract_lef: the shapes abstract has no {open_layer} obstruction")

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
