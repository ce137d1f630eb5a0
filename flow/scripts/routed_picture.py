"""Small picture of a routed level from its GDS: the routing layers over the cell outlines.

Run with the klayout Python module:  $PYTHON_EXE flow/scripts/routed_picture.py GDS PNG
"""

import sys

import klayout.lay as lay

WIDTH = 900

# IHP SG13G2 GDS layers and their colours
LAYERS = [
    ("Metal2", 10, 0xC03030),
    ("Metal3", 30, 0x30A030),
    ("Metal4", 50, 0x3050D0),
    ("Metal5", 67, 0xC0A020),
    ("TopMetal1", 126, 0x909090),
]


def main():
    view = lay.LayoutView()
    view.load_layout(sys.argv[1])
    view.clear_layers()
    for name, number, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if name != "TopMetal1" else 5
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    cell = view.active_cellview().cell
    box = cell.dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(sys.argv[2], WIDTH, height)
    print(f"picture {sys.argv[2]}: {WIDTH} x {height} pixels")


main()
