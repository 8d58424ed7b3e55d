"""Layout picture of a placed stop, cells coloured by unit"""
import sys

import klayout.db as db
import klayout.lay as lay

# Fill colour and draw order of each kind of box
STYLES = {
    "core": (0x303030, 0),
    "region": (0x606060, 1),
    "tap": (0x505050, 2),
    "other": (0xb0b0b0, 3),
    "u_ingress": (0x3c8dde, 4),
    "u_egress": (0x48b060, 5),
    "u_hop": (0xe04040, 6),
    "u_ctrl": (0xe0a030, 7),
    "macro_R0": (0x8050c0, 8),
    "macro_MY": (0xc050a0, 9),
    "pin": (0xffffff, 10),
}


def main():
    boxes_file, png_file = sys.argv[1], sys.argv[2]
    print(f"layout_image: reading {boxes_file}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stop")
    layers = {kind: layout.layer(index, 0) for kind, (_, index) in STYLES.items()}
    die = None
    with open(boxes_file) as boxes:
        for line in boxes:
            kind, *numbers = line.split()
            x0, y0, x1, y1 = (float(number) for number in numbers)
            if kind == "die":
                die = db.DBox(x0, y0, x1, y1)
                continue
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    # Fill each kind in its own colour
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    for kind, (colour, index) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.name = kind
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(die if die else top.dbbox())
    view.save_image(png_file, 1600, 820)
    print(f"layout_image: wrote {png_file}")


if __name__ == "__main__":
    main()
