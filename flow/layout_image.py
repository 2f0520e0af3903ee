import sys

import klayout.db as db
import klayout.lay as lay


# layer of each kind of object, and how it is drawn
STYLE = {
    "die": (1, 0x000000, 1),
    "cell": (2, 0x9aa5b1, 0),
    "macro": (3, 0x1f5fbf, 1),
    "tile": (4, 0x2e8b57, 1),
    "blockage": (5, 0xd04040, 1),
}


def read_boxes(path):
    boxes = []
    with open(path) as file:
        for line in file:
            kind, *numbers = line.split()
            boxes.append((kind, [float(number) for number in numbers]))
    return boxes


def main(box_file, png_file, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}
    die = None
    for kind, (x0, y0, x1, y1) in read_boxes(box_file):
        box = db.DBox(x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(box)
        if kind == "die":
            die = box

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, (number, color, hollow) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if hollow else 0
        props.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), props)

    height = int(width * die.height() / die.width())
    view.max_hier()
    view.zoom_box(die.enlarged(2, 2))
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
