"""Draws the routed GDS as a PNG with the routing layers M4 to M7 in their own colours.

Usage: picture_routed.py FINAL.gds OUT.png
"""

import os
import sys

import klayout.lay as lay

# GDS layer numbers of the kit's KLayout layer map, and a colour each
# M2 and M3 sit under nearly every cell and would hide the rest at this size.
LAYERS = [
    ("M4", 40, 0xf28e2b),
    ("M5", 50, 0xb07aa1),
    ("M6", 60, 0xe15759),
    ("M7", 70, 0x9c755f),
]
DIE_AREA = (235, 0x000000)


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
    die = lay.LayerProperties()
    die.source = f"{DIE_AREA[0]}/0@1"
    die.frame_color = DIE_AREA[1]
    die.dither_pattern = 1
    view.insert_layer(view.end_layers(), die)
    view.zoom_fit()

    width = int(os.environ.get("PICTURE_WIDTH", "800"))
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(out, width, height)
    print(f"picture_routed: {out} {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
