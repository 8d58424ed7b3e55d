"""Layout picture of the placed top, cells coloured by unit"""
import sys

import klayout.db as db
import klayout.lay as lay

# Fill colour and draw order of each kind of box
STYLES = {
    "blockage": (0x402020, 0),
    "strap_VDD": (0x3a2a10, 1),
    "strap_VSS": (0x10283a, 2),
    "strap_VDD_PLL": (0xd0d000, 3),
    "macro_R0": (0x5a4080, 4),
    "macro_R180": (0x805070, 5),
    "tap": (0x505050, 6),
    "other": (0xb0b0b0, 7),
    "u_wrap_west": (0xe04040, 8),
    "u_wrap_east": (0xe08030, 9),
    "u_cfg_injector": (0x3c8dde, 10),
    "u_reset_dist": (0x48b060, 11),
    "u_pll_ctrl": (0x40d0d0, 12),
    "u_clock_root": (0xffffff, 13),
    "pin": (0xffffff, 14),
    "bump": (0xffd060, 15),
}


def main():
    boxes_file, png_file = sys.argv[1], sys.argv[2]
    print(f"layout_image: reading {boxes_file}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ring_top")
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
    view.save_image(png_file, 2400, 800)
    print(f"layout_image: wrote {png_file}")


if __name__ == "__main__":
    main()
