"""Picture of a level's final GDS: metals 2 to 7.

Usage: python3 gds_picture.py GDS TOPCELL PNG [--width PIXELS]

The whole hierarchy is drawn, so cells, blocks and wires show as they stand in
the stream that is handed over. The picture is written only when the top cell is
found and has a non-empty bounding box; anything else stops with an error.
"""
import argparse
import sys

import klayout.lay as lay


# Stream numbers of the platform's layers that are drawn, each over the ones
# before it: metals 2 to 7. The cells' outlines are left out, since at a top's scale they
# cover every pixel.
LAYERS = [(20, 0x1f78b4), (30, 0x33a02c), (40, 0xff7f00), (50, 0xe31a1c),
          (60, 0xb15928), (70, 0x6a3d9a)]
NAMES = {70: "M7", 60: "M6", 50: "M5", 40: "M4", 30: "M3", 20: "M2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell(args.topcell)
    if top is None:
        sys.exit(f"gds_picture: no cell {args.topcell} in {args.gds}")
    box = top.dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        sys.exit(f"gds_picture: cell {args.topcell} is empty")
    view.cellview(index).cell = top
    view.clear_layers()
    for layer, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@1"
        props.name = NAMES.get(layer, str(layer))
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.topcell} {box.width():.3f} x {box.height():.3f} um "
          f"drawn to {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
