"""Draws the routed GDS as a PNG with the routing layers M2 to M7 in their own colours.

Usage: picture_routed.py FINAL.gds OUT.png
"""

import os
import sys

import klayout.lay as lay

# GDS layer numbers of the kit's KLayout layer map, and a colour each
LAYERS = [
    ("M2", 20, 0x4e79a7),
    ("M3", 30, 0x59a14f),
    ("M4", 40, 0xf28e2b),
    ("M5", 50, 0xb07aa1),
    ("M6", 60, 0xe15759),
    ("M7", 70, 0x9c755f),
]
BOUNDARY = (100, 0x000000)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    gds, out = sys.argv[1:]
    if not os.path.isfile(gds):
        print(f"picture_routed: {gds} not found")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for name, number, colour in LAYERS:
        props = lay.LayerProperties()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    boundary = lay.LayerProperties()
    boundary.source = f"{BOUNDARY[0]}/0@1"
    boundary.frame_color = BOUNDARY[1]
    boundary.dither_pattern = 1
    view.insert_layer(view.end_layers(), boundary)
    view.zoom_fit()

    width = int(os.environ.get("PICTURE_WIDTH", "800"))
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(out, width, height)
    print(f"picture_routed: {out} {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
